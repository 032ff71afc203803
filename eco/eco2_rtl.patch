--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -117,6 +117,7 @@
   logic        request_enable;
   logic [2:0]  request_conf_min;
   logic        ack_seen;
+  logic        refuse_seen;
   logic [31:0] core_read_data;
 
   // A reset can drop a request before the core sees it fall, and the core may still answer it up to three clk
@@ -133,7 +134,7 @@
     end
   end
 
-  assign raise = bus_state == BUS_CORE && !core_in_reset && !request && !ack_seen && settle == 3'd0;
+  assign raise = bus_state == BUS_CORE && !core_in_reset && !refuse_seen && !request && !ack_seen && settle == 3'd0;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -160,15 +161,18 @@
           error_q   <= 1'b1;
           bus_state <= BUS_IDLE;
         end
+        // Once the request is up, only the core's answer ends the access, because the core may already
+        // have served it after a reset that the fabric sees only now. A refusal seen before the first request
+        // after a fabric reset can belong to the request that the reset dropped.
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
+          end else if (request ? refuse_seen : (core_in_reset || (refuse_seen && settle == 3'd0))) begin
+            request   <= 1'b0;
+            error_q   <= 1'b1;
+            bus_state <= BUS_ERROR;
           end else if (raise) begin
             request <= 1'b1;
           end
@@ -214,23 +218,41 @@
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
@@ -255,4 +277,11 @@
     .q      (ack_seen)
   );
 
+  sync_cell u_refuse_sync (
+    .clk    (hclk),
+    .reset_n(hresetn),
+    .d      (core_refuse),
+    .q      (refuse_seen)
+  );
+
 endmodule
