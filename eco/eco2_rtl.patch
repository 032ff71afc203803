--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -113,6 +113,7 @@
   logic        request_enable;
   logic [2:0]  request_conf_min;
   logic        ack_seen;
+  logic        refuse_seen;
   logic [31:0] core_read_data;
 
   always_ff @(posedge hclk) begin
@@ -140,15 +141,17 @@
           error_q   <= 1'b1;
           bus_state <= BUS_IDLE;
         end
+        // Once the request is up, only the core's answer ends the access, because the core may already
+        // have served it after a reset that the fabric sees only now.
         BUS_CORE: begin
-          if (core_in_reset) begin
-            request   <= 1'b0;
-            error_q   <= 1'b1;
-            bus_state <= BUS_ERROR;
-          end else if (request && ack_seen) begin
+          if (request && ack_seen) begin
             request   <= 1'b0;
             ready_q   <= 1'b1;
             bus_state <= BUS_IDLE;
+          end else if (request ? refuse_seen : (core_in_reset || refuse_seen)) begin
+            request   <= 1'b0;
+            error_q   <= 1'b1;
+            bus_state <= BUS_ERROR;
           end else if (!request && !ack_seen) begin
             request <= 1'b1;
           end
@@ -191,23 +194,41 @@
   logic core_request;
   logic core_ack;
   logic core_act;
+  logic core_armed;      // request seen low since the core reset
+  logic core_refuse;
 
+  // Not cleared by the core reset, so that a request still up is seen as up when the reset ends
   sync_cell u_request_sync (
     .clk    (clk),
-    .reset_n(reset_n),
+    .reset_n(1'b1),
     .d      (request),
     .q      (core_request)
   );
 
-  assign core_act = core_request & !core_ack;
+  assign core_act = core_request & !core_ack & core_armed & reset_n;
+
+  // Each answer rises only while the request is seen up and falls only once it is seen low, and the two never
+  // stand together, so the fabric can take whichever it sees for the request it holds. The core reset leaves an
+  // acknowledge standing, because one that it cleared would look like the end of the handshake.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      core_armed  <= 1'b0;
+      core_refuse <= core_request & !core_ack;
+    end else begin
+      core_armed  <= core_armed | !core_request;
+      core_refuse <= core_request & !core_ack & !core_armed;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    core_ack <= core_request & (core_ack | core_act);
+  end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      core_ack      <= 1'b0;
       ctrl_enable   <= 1'b1;
       ctrl_conf_min <= 3'd1;
     end else begin
-      core_ack <= core_request;
       if (core_act && request_write && request_index == INDEX_CTRL) begin
         ctrl_enable   <= request_enable;
         ctrl_conf_min <= request_conf_min;
@@ -232,4 +253,11 @@
     .q      (ack_seen)
   );
 
+  sync_cell u_refuse_sync (
+    .clk    (hclk),
+    .reset_n(fabric_reset_n),
+    .d      (core_refuse),
+    .q      (refuse_seen)
+  );
+
 endmodule
