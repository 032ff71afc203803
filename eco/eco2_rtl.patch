--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -191,6 +191,9 @@
   logic core_request;
   logic core_ack;
   logic core_act;
+  logic alive_seen;
+  logic window_seen;
+  logic core_stale;      // a request may predate the fabric's reset window
 
   sync_cell u_request_sync (
     .clk    (clk),
@@ -199,15 +202,29 @@
     .q      (core_request)
   );
 
-  assign core_act = core_request & !core_ack;
+  // Not cleared by the core reset, whose flush would pass for the fabric's reset window
+  sync_cell u_alive_return_sync (
+    .clk    (clk),
+    .reset_n(1'b1),
+    .d      (core_alive),
+    .q      (alive_seen)
+  );
+
+  assign core_act = core_request & !core_ack & !core_stale;
 
+  // After a short core reset a request that the fabric will answer ERROR can still reach the core.
+  // The core therefore serves nothing until the fabric has opened its reset window and closed it again.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       core_ack      <= 1'b0;
+      window_seen   <= 1'b0;
+      core_stale    <= 1'b1;
       ctrl_enable   <= 1'b1;
       ctrl_conf_min <= 3'd1;
     end else begin
-      core_ack <= core_request;
+      core_ack <= core_request & !core_stale;
+      if (!alive_seen) window_seen <= 1'b1;
+      if (window_seen && alive_seen) core_stale <= 1'b0;
       if (core_act && request_write && request_index == INDEX_CTRL) begin
         ctrl_enable   <= request_enable;
         ctrl_conf_min <= request_conf_min;
