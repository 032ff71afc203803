--- a/tb/fandango_tb.sv
+++ b/tb/fandango_tb.sv
@@ -2262,6 +2262,140 @@
     end
   endtask
 
+  // CORE RESET SWEEP
+  // rst_n is asynchronous at the pin, so a pulse of any width resets the core, and CTRL ends at
+  // its reset value unless an OKAY write comes after the pulse. The fabric answers ERROR from at
+  // most two hclk edges after the fall, too early for a core that has left the reset to
+  // acknowledge anything. An OKAY access whose address phase precedes the fall therefore took
+  // effect before the reset: a write is lost to it, and a read returns the value from before it.
+
+  localparam logic [31:0] CTRL_RESET = 32'h0000_0011;
+  localparam int SWEEP_FIRST_STEP = -2;
+  localparam int SWEEP_LAST_STEP = 6;
+
+  // Both edges of every pulse stay at least 0.125 ns from an hclk edge
+  real sweep_widths [9] = '{0.4, 0.9, 1.3, 2.0, 2.7, 3.5, 4.2, 5.0, 6.0};   // hclk cycles
+  real sweep_phases [4] = '{0.15, 0.4, 0.65, 0.9};                          // fall after an hclk edge
+  int  sweep_cases = 0;
+  int  sweep_failed = 0;
+  realtime clk_rise_time = 0.0;
+
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  // Quarter of the clk period that holds the address phase of an access started after lead
+  // falling hclk edges
+  function automatic int clk_quarter(input int lead);
+    real offset = ($realtime + (lead + 1.5) * hclk_period_ns - clk_rise_time) / period_ns;
+    return int'($floor(4.0 * (offset - $floor(offset))));
+  endfunction
+
+  // Where rst_n falls, in hclk cycles after the address phase
+  function automatic string step_name(input int step);
+    if (step < -2) return "pulse over before the access";
+    case (step)
+      -2, -1:  return "before the address phase";
+      0:       return "before the request";
+      1:       return "request crossing";
+      2:       return "core takes the request";
+      3:       return "acknowledge crossing";
+      4:       return "acknowledge seen";
+      default: return "after the response";
+    endcase
+  endfunction
+
+  // Reports through fail() up to one short of its limit, so that the sweep still runs to the end
+  // and prints its count.
+  function automatic void sweep_failure(input string line);
+    sweep_failed++;
+    if (failures < MAX_FAILURES - 1) fail(line);
+  endfunction
+
+  task automatic read_ctrl_settled(output logic [31:0] value);
+    bit error = 1'b1;
+    int waits;
+    for (int poll = 0; poll < 40 && error; poll++) ahb_read(ADDR_CTRL, value, error, waits);
+    if (error) fail("CTRL still answers ERROR long after the core reset");
+  endtask
+
+  task automatic sweep_case(input real width, input real phase, input int step, input bit write,
+                            inout logic [31:0] ctrl);
+    logic [31:0] value, data, after, expected;
+    bit error, wrong;
+    int waits, quarter;
+    int lead = step < -2 ? -1 - step : 1;   // falling hclk edges before the access
+    string where, answer;
+
+    // Neither the reset value nor the value of the case before
+    value = {25'd0, 3'(2 + sweep_cases % 6), 3'd0, 1'(sweep_cases % 2)};
+    if (!write) begin
+      write_register(ADDR_CTRL, value);
+      ctrl = value;
+    end
+
+    // Each hclk cycle moves the clk phase by about a quarter of its period, so a wait of up to
+    // three cycles picks the quarter.
+    for (int wait_count = 0; wait_count < 8 && clk_quarter(lead) != sweep_cases % 4; wait_count++)
+      @(negedge hclk);
+    quarter = clk_quarter(lead);
+    fork
+      begin
+        repeat (lead) @(negedge hclk);
+        if (write) ahb_write(ADDR_CTRL, value, error, waits);
+        else ahb_read(ADDR_CTRL, data, error, waits);
+      end
+      begin
+        #(hclk_period_ns * (lead + 1.5 + step + phase));
+        rst_n = 1'b0;
+        #(hclk_period_ns * width);
+        rst_n = 1'b1;
+      end
+    join
+    while (hclk_count < core_release_hclk + 3) @(negedge hclk);
+    read_ctrl_settled(after);
+    sweep_cases++;
+
+    // Outcome
+    where = $sformatf("width %.1f phase %.2f step %0d (%s) clk quarter %0d", width, phase, step,
+                      step_name(step), quarter);
+    if (error) answer = "ERROR";
+    else answer = "OKAY";
+    if (write) begin
+      expected = (error || step >= 0) ? CTRL_RESET : value;
+      if (after !== expected)
+        sweep_failure($sformatf("%s: write of %h answered %s, CTRL %h before, %h after, expected %h", where,
+                                value, answer, ctrl, after, expected));
+    end else begin
+      expected = step >= 0 ? ctrl : CTRL_RESET;
+      wrong = !error && data !== expected;
+      if (wrong || after !== CTRL_RESET)
+        sweep_failure($sformatf("%s: read answered %s%s, CTRL %h before, %h after, expected %h", where, answer,
+                                error ? "" : $sformatf(" with %h, expected %h", data, expected), ctrl, after,
+                                CTRL_RESET));
+    end
+    ctrl = after;
+  endtask
+
+  task automatic test_core_reset_sweep();
+    logic [31:0] ctrl;
+
+    read_ctrl_settled(ctrl);
+    for (int w = 0; w < 9; w++)
+      for (int p = 0; p < 4; p++) begin
+        real width = sweep_widths[w];
+        real phase = sweep_phases[p];
+
+        // Address phase at the fifth hclk edge after the rise, the first that sees the core out of reset
+        sweep_case(width, phase, -5 - int'($floor(width + phase)), 1'b1, ctrl);
+
+        for (int step = SWEEP_FIRST_STEP; step <= SWEEP_LAST_STEP; step++) begin
+          sweep_case(width, phase, step, 1'b1, ctrl);
+          // Reads only at the steps of their own handshake, to stay inside the watchdog
+          if (step >= 0 && step <= 4) sweep_case(width, phase, step, 1'b0, ctrl);
+        end
+      end
+    $display("SWEEP cases %0d failed %0d", sweep_cases, sweep_failed);
+  endtask
+
   // FABRIC RESET ALONE
 
   task automatic test_fabric_reset();
@@ -2830,7 +2964,7 @@
   // Each test runs in its own process, which keeps the generated simulation code in pieces
   // that compile quickly.
   localparam int TEST_WORKLOAD = 0, TEST_CASE = 1, TEST_CORE_RESET = 2, TEST_FABRIC_RESET = 3;
-  localparam int TEST_AHB = 4, TEST_COLLIDE = 5, TEST_STRESS = 6, TEST_UNKNOWN = 7;
+  localparam int TEST_AHB = 4, TEST_COLLIDE = 5, TEST_STRESS = 6, TEST_CORE_RESET_SWEEP = 7, TEST_UNKNOWN = 8;
 
   bit started = 1'b0;
   int test_number = TEST_UNKNOWN;
@@ -2840,6 +2974,7 @@
     if (name == "buffer" || name == "training" || name == "precharge" || name == "early" || name == "reopen")
       return TEST_CASE;
     if (name == "core_reset") return TEST_CORE_RESET;
+    if (name == "core_reset_sweep") return TEST_CORE_RESET_SWEEP;
     if (name == "fabric_reset") return TEST_FABRIC_RESET;
     if (name == "ahb") return TEST_AHB;
     if (name == "collide") return TEST_COLLIDE;
@@ -2865,6 +3000,12 @@
     finish_run();
   end
 
+  initial begin
+    wait (started && test_number == TEST_CORE_RESET_SWEEP);
+    test_core_reset_sweep();
+    finish_run();
+  end
+
   initial begin
     wait (started && test_number == TEST_FABRIC_RESET);
     test_fabric_reset();
