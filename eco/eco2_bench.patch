--- a/tb/fandango_tb.sv
+++ b/tb/fandango_tb.sv
@@ -2285,6 +2285,529 @@
     end
   endtask
 
+  // CORE RESET SWEEP
+  // The expected outcomes are the third revision's, so the sweep fails on the first and second
+  // steppings. An OKAY access is placed before or after each pulse from the time of its answer,
+  // and its read data or the CTRL read back must agree with that place. The bench cannot tell a
+  // write served before a pulse from one answered OKAY at the same time and never served, or a
+  // write served twice after the same reset from one served once, since CTRL ends the same. Nor
+  // can it see a race that needs delay on a crossing, such as an old refusal taken for a new
+  // request's answer.
+
+  localparam logic [31:0] CTRL_RESET = 32'h0000_0011;
+  localparam int SWEEP_FIRST_STEP = -2;
+  localparam int SWEEP_LAST_STEP = 6;
+  localparam int SWEEP_RETRIES = 12;
+  localparam real EDGE_MARGIN_NS = 0.1;
+  localparam real NEVER = 1.0e9;
+  localparam real TIME_STEP_NS = 0.001;   // clk and hclk edges can share one
+
+  real sweep_widths [9] = '{0.4, 0.9, 1.3, 2.0, 2.7, 3.5, 4.2, 5.0, 6.0};   // hclk cycles
+  real sweep_phases [4] = '{0.15, 0.4, 0.65, 0.9};                          // fall after an hclk edge
+  // 0.06 rather than 0.05 ns, so that the rise does not share a time step with the check of the
+  // outputs 0.05 ns after every fall
+  real second_widths [4] = '{0.06, 0.3, 1.2, 3.0};                          // ns
+  real second_gaps [4] = '{0.2, 1.1, 2.0, 2.9};                             // hclk cycles after the first window
+  real restart_delays [3] = '{10.0, 15.0, 20.0};                            // ns after the rise
+  int  sweep_cases = 0;
+  int  sweep_failed = 0;
+  bit  case_failed = 1'b0;
+  int  code_next = 0;
+  bit  clk_stopped = 1'b0;
+  bit  sweep_running = 1'b0;
+  bit  access_hung = 1'b0;
+  bit  first_access = 1'b0;
+
+  // Clock and bus times
+  realtime clk_rise_time = 0.0;
+  realtime clk_period_seen = 1.111;
+  realtime clk_rises [256];
+  int      clk_rise_count = 0;
+  realtime clk_restart_time = 0.0;
+  realtime hclk_rise_time = 0.0;
+  realtime address_time = 0.0;
+  realtime answer_time = 0.0;
+
+  int      pulses = 0;
+  realtime pulse_fall [2];
+  realtime pulse_rise [2];
+
+  always @(posedge clk) begin
+    if ($realtime - clk_rise_time < 1.5 * period_ns) clk_period_seen = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+    clk_rises[clk_rise_count % 256] = $realtime;
+    clk_rise_count++;
+  end
+
+  always @(posedge hclk) begin
+    hclk_rise_time = $realtime;
+    if (ahb_hsel && ahb_htrans[1]) address_time = $realtime;
+  end
+
+  always @(posedge ahb_hreadyout) answer_time = $realtime;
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
+  function automatic real edge_distance(input realtime t, input realtime last_edge, input real period);
+    real offset = (t - last_edge) / period;
+    real distance = (offset - $floor(offset)) * period;
+    return distance < period - distance ? distance : period - distance;
+  endfunction
+
+  function automatic bit clear_of_clocks(input realtime t);
+    return edge_distance(t, hclk_rise_time, hclk_period_ns) >= EDGE_MARGIN_NS &&
+           edge_distance(t, clk_rise_time, clk_period_seen) >= EDGE_MARGIN_NS;
+  endfunction
+
+  // An rst_n edge in the same time step as a clock edge races the bench's reset checks, so a
+  // pulse is moved by the least amount that keeps both its edges clear of hclk and clk.
+  function automatic realtime clear_fall(input realtime fall, input real width);
+    for (int shift = 0; shift < 100; shift++) begin
+      realtime moved = fall + (shift % 2 == 1 ? -0.01 : 0.01) * ((shift + 1) / 2);
+      if (moved > $realtime && clear_of_clocks(moved) && clear_of_clocks(moved + width)) return moved;
+    end
+    return fall;
+  endfunction
+
+  task automatic core_pulse(input realtime fall, input real width);
+    #(fall - $realtime);
+    pulse_fall[pulses] = $realtime;
+    pulse_rise[pulses] = NEVER;
+    pulses++;
+    rst_n = 1'b0;
+    #(width);
+    rst_n = 1'b1;
+    pulse_rise[pulses - 1] = $realtime;
+  endtask
+
+  function automatic realtime clk_after(input realtime t);
+    realtime found = NEVER;
+    for (int back = 1; back <= 256 && back <= clk_rise_count; back++) begin
+      realtime rise = clk_rises[(clk_rise_count - back) % 256];
+      if (rise <= t) break;
+      found = rise;
+    end
+    return found;
+  endfunction
+
+  // Pulses of the case that fell before the core served an OKAY access. The acknowledge now
+  // survives a reset that follows it, so only the time of the answer places the service. With no
+  // delay on the crossings the fabric answers at the third hclk edge after the serving clk edge.
+  // A pulse keeps the core from serving from the first clk edge after its fall to the second after
+  // its rise, so edges that could serve on its two sides lie at least three clk cycles apart, and
+  // the hclk cycle that holds the service never holds both.
+  function automatic int pulses_before_service(input string where, input realtime answer);
+    for (int back = 1; back <= 256 && back <= clk_rise_count; back++) begin
+      realtime rise = clk_rises[(clk_rise_count - back) % 256];
+      int count = 0;
+      bit serving = 1'b1;
+      if (rise > answer - 2.0 * hclk_period_ns + TIME_STEP_NS) continue;
+      if (rise < answer - 3.0 * hclk_period_ns - TIME_STEP_NS) break;
+      for (int i = 0; i < pulses; i++)
+        if (rise > clk_after(clk_after(pulse_rise[i]))) count++;
+        else if (rise > pulse_fall[i]) serving = 1'b0;
+      if (serving) return count;
+    end
+    sweep_failure($sformatf("%s: OKAY with no clk edge out of reset to serve it", where));
+    return -1;
+  endfunction
+
+  // hclk edges in (from, to]
+  function automatic int hclk_edges(input realtime from, input realtime to);
+    return int'($floor((to - hclk_rise_time) / hclk_period_ns + 0.001) -
+                $floor((from - hclk_rise_time) / hclk_period_ns + 0.001));
+  endfunction
+
+  // The fabric sees the core in reset at address phases from the third hclk edge after a fall
+  // to the fourth after the rise
+  function automatic bit in_window(input realtime address);
+    for (int i = 0; i < pulses; i++)
+      if (hclk_edges(pulse_fall[i], address) >= 3 && hclk_edges(pulse_rise[i], address) <= 4) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Neither the reset value nor avoid, and different from the 13 values before it
+  function automatic logic [31:0] next_code(input logic [31:0] avoid);
+    logic [31:0] value;
+    do begin
+      value = {25'd0, 3'(code_next / 2), 3'd0, 1'(code_next)};
+      code_next = (code_next + 1) % 16;
+    end while (value == CTRL_RESET || value == avoid);
+    return value;
+  endfunction
+
+  // Reports through fail() up to one short of its limit, so that the sweep still runs to the end
+  // and prints its count.
+  function automatic void sweep_failure(input string line);
+    case_failed = 1'b1;
+    if (failures < MAX_FAILURES - 1) fail(line);
+  endfunction
+
+  function automatic void end_case();
+    sweep_cases++;
+    if (case_failed) sweep_failed++;
+    case_failed = 1'b0;
+  endfunction
+
+  // An access that waits more than 16 hclk cycles with clk running is taken as hung. A fabric
+  // reset ends it, which the master sees as an abandoned access, and frees the slave.
+  always @(posedge hclk) begin
+    if (sweep_running && ahb_busy && !ahb_hreadyout && !clk_stopped && hresetn && !access_hung &&
+        $realtime > (address_time > clk_restart_time ? address_time : clk_restart_time) + 16.0 * hclk_period_ns) begin
+      access_hung = 1'b1;
+      #0.3;
+      hresetn = 1'b0;
+    end
+  end
+
+  // Outside the reset window only the core answers an access that starts with no refusal pending,
+  // and it sees the request at the earliest at a clk edge one hclk cycle after the address phase.
+  task automatic access_done(input string where, output bit hung);
+    hung = access_hung;
+    if (hung) begin
+      sweep_failure($sformatf("%s: access hangs with clk running", where));
+      repeat (2) @(negedge hclk);
+      hresetn = 1'b1;
+      repeat (3) @(negedge hclk);
+      access_hung = 1'b0;
+    end else if (first_access && !in_window(address_time) &&
+                 answer_time < clk_after(address_time + hclk_period_ns)) begin
+      sweep_failure($sformatf("%s: access answered before a clk edge could see its request", where));
+    end
+    first_access = 1'b0;
+  endtask
+
+  // CTRL is not known after a hang, and the next case then starts from a write
+  task automatic read_ctrl_settled(input string where, output logic [31:0] value, output bit known);
+    bit error = 1'b1;
+    bit hung = 1'b0;
+    int waits;
+    for (int poll = 0; poll < 40 && error && !hung; poll++) begin
+      ahb_read(ADDR_CTRL, value, error, waits);
+      access_done(where, hung);
+    end
+    known = !error && !hung;
+    if (!known) value = CTRL_RESET;
+    if (error && !hung) sweep_failure($sformatf("%s: CTRL still answers ERROR long after the core reset", where));
+  endtask
+
+  // Retries on ERROR. The core reads CTRL as start before any pulse and as its reset value after
+  // one, and every counter as 0, since the sweep sends no traffic.
+  task automatic checked_read(input string where, input logic [11:0] address, input logic [31:0] start);
+    logic [31:0] data, expected;
+    bit error, hung;
+    int waits, served;
+    for (int attempt = 0; attempt < SWEEP_RETRIES; attempt++) begin
+      ahb_read(address, data, error, waits);
+      access_done(where, hung);
+      if (hung) return;
+      if (!error && in_window(address_time))
+        sweep_failure($sformatf("%s: read of %h answered OKAY in the fabric's reset window", where, address));
+      if (error) continue;
+      served = pulses_before_service(where, answer_time);
+      if (address != ADDR_CTRL) expected = '0;
+      else expected = served > 0 ? CTRL_RESET : start;
+      if (data !== expected)
+        sweep_failure($sformatf("%s: read of %h answered OKAY with %h, expected %h", where, address, data, expected));
+      return;
+    end
+    sweep_failure($sformatf("%s: read of %h answered ERROR %0d times", where, address, SWEEP_RETRIES));
+  endtask
+
+  // CTRL write of a master that holds the bus. A chained retry has its address phase in the
+  // second cycle of the ERROR response, the earliest that AHB-Lite allows, where the ordinary
+  // master leaves a cycle between accesses.
+  task automatic owned_write(input logic [31:0] value, input bit chained, output bit error);
+    if (!chained) begin
+      @(negedge hclk);
+      while (!ahb_hreadyout) @(negedge hclk);
+    end
+    ahb_busy = 1'b1;
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = ADDR_CTRL;
+    ahb_hwrite = 1'b1;
+    ahb_hsize = 3'd2;
+    @(negedge hclk);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = value;
+    while (!ahb_hreadyout) @(negedge hclk);
+    error = ahb_hresp && hresetn;
+  endtask
+
+  task automatic release_bus();
+    @(negedge hclk);
+    ahb_busy = 1'b0;
+  endtask
+
+  // A master that retries on ERROR with a new value each time. It reads CTRL back after every
+  // ERROR, or with at_once after every second one, the first being retried at once, and a
+  // refused value there fails the read's check.
+  task automatic retried_write(input string where, input logic [31:0] start, input bit at_once,
+                               output logic [31:0] written, output int served, output bit okay);
+    bit error, hung;
+    bit chained = 1'b0;
+    int waits;
+    okay = 1'b0;
+    served = 0;
+    for (int attempt = 0; attempt < SWEEP_RETRIES; attempt++) begin
+      written = next_code(start);
+      if (at_once) owned_write(written, chained, error);
+      else ahb_write(ADDR_CTRL, written, error, waits);
+      access_done(where, hung);
+      chained = at_once && error && !chained && !hung;
+      if (at_once && !chained) release_bus();
+      if (hung) return;
+      if (!error && in_window(address_time))
+        sweep_failure($sformatf("%s: write of %h answered OKAY in the fabric's reset window", where, written));
+      if (!error) begin
+        okay = 1'b1;
+        served = pulses_before_service(where, answer_time);
+        return;
+      end
+      if (!chained) checked_read($sformatf("%s, read back after ERROR to %h", where, written), ADDR_CTRL, start);
+    end
+    sweep_failure($sformatf("%s: CTRL write answered ERROR %0d times", where, SWEEP_RETRIES));
+  endtask
+
+  // CTRL after a case, from the answer to its last write and the pulses that fell before the core
+  // served it
+  function automatic logic [31:0] ctrl_after_write(input bit okay, input logic [31:0] written, input int served);
+    return okay && served == pulses ? written : CTRL_RESET;
+  endfunction
+
+  // Single pulses
+
+  task automatic sweep_case(input real width, input real phase, input int step, input bit write,
+                            inout logic [31:0] ctrl);
+    logic [31:0] value, data, after, expected;
+    bit error, hung, known;
+    int waits, quarter, served;
+    int lead = step < -2 ? -1 - step : 1;   // falling hclk edges before the access
+    realtime fall, address, answer;
+    string where, answer_name;
+
+    // Neither the reset value nor the value of the case before
+    value = {25'd0, 3'(2 + sweep_cases % 6), 3'd0, 1'(sweep_cases % 2)};
+    if (!write && ctrl == CTRL_RESET) begin
+      write_register(ADDR_CTRL, value);
+      ctrl = value;
+    end
+
+    // Each hclk cycle moves the clk phase by about a quarter of its period, so a wait of up to
+    // three cycles picks the quarter.
+    for (int wait_count = 0; wait_count < 8 && clk_quarter(lead) != sweep_cases % 4; wait_count++)
+      @(negedge hclk);
+    quarter = clk_quarter(lead);
+    pulses = 0;
+    fall = clear_fall($realtime + hclk_period_ns * (lead + 1.5 + step + phase), hclk_period_ns * width);
+    fork
+      begin
+        repeat (lead) @(negedge hclk);
+        if (write) ahb_write(ADDR_CTRL, value, error, waits);
+        else ahb_read(ADDR_CTRL, data, error, waits);
+        address = address_time;
+        answer = answer_time;
+      end
+      core_pulse(fall, hclk_period_ns * width);
+    join
+    where = $sformatf("width %.1f phase %.2f step %0d (%s) clk quarter %0d", width, phase, step,
+                      step_name(step), quarter);
+    access_done(where, hung);
+    while (hclk_edges(pulse_rise[0], $realtime) < 3) @(negedge hclk);
+    if (hung) begin
+      read_ctrl_settled(where, ctrl, known);
+      end_case();
+      return;
+    end
+
+    // Outcome
+    served = error ? 0 : pulses_before_service(where, answer);
+    if (error) answer_name = "ERROR";
+    else if (served < 0) answer_name = "OKAY (no service found)";
+    else if (served > 0) answer_name = "OKAY (served after the reset)";
+    else answer_name = "OKAY (served before the fall)";
+    if (!error && in_window(address))
+      sweep_failure($sformatf("%s: access answered OKAY in the fabric's reset window", where));
+    if (error && hclk_edges(pulse_rise[0], address) >= 5)
+      sweep_failure($sformatf("%s: access answered ERROR after the fabric's reset window", where));
+    if (write) begin
+      read_ctrl_settled(where, after, known);
+      expected = ctrl_after_write(!error, value, served);
+      if (known && after !== expected)
+        sweep_failure($sformatf("%s: write of %h answered %s, CTRL %h before, %h after, expected %h", where,
+                                value, answer_name, ctrl, after, expected));
+      ctrl = after;
+    end else begin
+      // Not read back, since the pulse has reset CTRL, as every write case checks
+      expected = served > 0 ? CTRL_RESET : ctrl;
+      if (!error && data !== expected)
+        sweep_failure($sformatf("%s: read of CTRL %h answered %s with %h, expected %h", where, ctrl, answer_name,
+                                data, expected));
+      ctrl = CTRL_RESET;
+    end
+    end_case();
+  endtask
+
+  // Double pulses, the second falling just after the fabric's window of the first has closed.
+  // Simulation here has no delay on the crossings, so a race that needs one is not seen.
+
+  task automatic double_pulse_case(input real first_ns, input real gap, input real second_ns, input int offset,
+                                   input bit at_once, inout logic [31:0] ctrl);
+    logic [31:0] written, after, expected;
+    realtime window_end;
+    int served;
+    bit okay, known;
+    string where = $sformatf("pulses %.2f and %.2f ns, second %.1f cycles after the first window, write at edge %0d%s",
+                             first_ns, second_ns, gap, offset, at_once ? string'(", retry at once") : string'(""));
+
+    pulses = 0;
+    @(negedge hclk);
+    core_pulse(clear_fall($realtime + 0.4 * hclk_period_ns, first_ns), first_ns);
+    window_end = hclk_rise_time + 4.0 * hclk_period_ns;
+    fork
+      core_pulse(clear_fall(window_end + gap * hclk_period_ns, second_ns), second_ns);
+      begin
+        #(window_end + (offset - 1) * hclk_period_ns + 0.2 - $realtime);
+        retried_write(where, ctrl, at_once, written, served, okay);
+      end
+    join
+    while (hclk_edges(pulse_rise[1], $realtime) < 3) @(negedge hclk);
+    read_ctrl_settled(where, after, known);
+    expected = ctrl_after_write(okay, written, served);
+    if (known && after !== expected)
+      sweep_failure($sformatf("%s: last write of %h answered %s, CTRL %h before, %h after, expected %h", where,
+                              written, okay ? string'("OKAY") : string'("ERROR"), ctrl, after, expected));
+    ctrl = after;
+    end_case();
+  endtask
+
+  // clk stopped across a pulse
+
+  task automatic stopped_clk_case(input bit stop_early, input real width, input real restart, input int kind,
+                                  inout logic [31:0] ctrl);
+    logic [31:0] written, after, expected;
+    realtime fall;
+    int served;
+    bit okay, known;
+    string access_name [3] = '{"CTRL write waiting at the fall", "CTRL read waiting at the fall",
+                               "COUNT0 read after the fabric window"};
+    string where = $sformatf("clk stopped %s, pulse %.1f ns, clk back %.1f ns after the rise, %s",
+                             stop_early ? string'("before the fall") : string'("after its first edge in reset"),
+                             width, restart, access_name[kind]);
+
+    if (ctrl == CTRL_RESET) begin
+      ctrl = next_code(ctrl);
+      write_register(ADDR_CTRL, ctrl);
+    end
+    pulses = 0;
+    first_access = 1'b1;
+    @(negedge hclk);
+    fall = clear_fall($realtime + 4.4 * hclk_period_ns, width);
+    fork
+      begin
+        if (stop_early) begin
+          #(fall - 3.0 - $realtime);
+        end else begin
+          wait (pulses == 1);
+          @(posedge clk);
+        end
+        clk_stopped = 1'b1;
+        wait (pulses == 1 && pulse_rise[0] != NEVER);
+        #(restart);
+        clk_stopped = 1'b0;
+        @(posedge clk);
+        clk_restart_time = $realtime;
+      end
+      core_pulse(fall, width);
+      begin
+        if (kind < 2) begin
+          #(fall - 2.0 * hclk_period_ns - $realtime);
+        end else begin
+          // Address phase at the fifth hclk edge after the rise
+          wait (pulses == 1 && pulse_rise[0] != NEVER);
+          #(hclk_rise_time + 4.2 * hclk_period_ns - $realtime);
+        end
+        if (kind == 0) retried_write(where, ctrl, 1'b0, written, served, okay);
+        else checked_read(where, kind == 2 ? ADDR_COUNT : ADDR_CTRL, ctrl);
+      end
+    join
+    while (hclk_edges(pulse_rise[0], $realtime) < 3) @(negedge hclk);
+    read_ctrl_settled(where, after, known);
+    expected = kind == 0 ? ctrl_after_write(okay, written, served) : CTRL_RESET;
+    if (known && after !== expected)
+      sweep_failure($sformatf("%s: CTRL %h before, %h after, expected %h", where, ctrl, after, expected));
+    ctrl = after;
+    end_case();
+  endtask
+
+  task automatic test_core_reset_sweep();
+    logic [31:0] ctrl;
+    int cases, failed;
+    bit known;
+
+    // A faster clk puts serving edges on both sides of a pulse in the cycle that places a service
+    if (3.0 * period_ns <= hclk_period_ns + 2.0 * TIME_STEP_NS)
+      fail($sformatf("clk period %.3f ns too short to place a service against a pulse", period_ns));
+
+    sweep_running = 1'b1;
+    read_ctrl_settled("start", ctrl, known);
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
+    $display("SWEEP single pulses: cases %0d failed %0d", sweep_cases, sweep_failed);
+
+    cases = sweep_cases;
+    failed = sweep_failed;
+    for (int g = 0; g < 4; g++)
+      for (int s = 0; s < 4; s++)
+        for (int offset = -1; offset <= 4; offset++)
+          double_pulse_case((g + s + offset) % 2 == 0 ? 1.0 : 4.5, second_gaps[g], second_widths[s], offset,
+                            offset % 2 != 0, ctrl);
+    $display("SWEEP double pulses: cases %0d failed %0d", sweep_cases - cases, sweep_failed - failed);
+
+    cases = sweep_cases;
+    failed = sweep_failed;
+    for (int stop_early = 1; stop_early >= 0; stop_early--)
+      for (int w = 0; w < 2; w++)
+        for (int r = 0; r < 3; r++)
+          for (int kind = 0; kind < 3; kind++)
+            stopped_clk_case(1'(stop_early), w == 0 ? 1.0 : 6.0, restart_delays[r], kind, ctrl);
+    $display("SWEEP stopped clk: cases %0d failed %0d", sweep_cases - cases, sweep_failed - failed);
+    $display("SWEEP cases %0d failed %0d", sweep_cases, sweep_failed);
+  endtask
+
   // FABRIC RESET ALONE
 
   task automatic test_fabric_reset();
@@ -3032,7 +3555,7 @@
   // Each test runs in its own process, which keeps the generated simulation code in pieces
   // that compile quickly.
   localparam int TEST_WORKLOAD = 0, TEST_CASE = 1, TEST_CORE_RESET = 2, TEST_FABRIC_RESET = 3;
-  localparam int TEST_AHB = 4, TEST_COLLIDE = 5, TEST_STRESS = 6, TEST_UNKNOWN = 7;
+  localparam int TEST_AHB = 4, TEST_COLLIDE = 5, TEST_STRESS = 6, TEST_CORE_RESET_SWEEP = 7, TEST_UNKNOWN = 8;
 
   bit started = 1'b0;
   int test_number = TEST_UNKNOWN;
@@ -3042,6 +3565,7 @@
     if (name == "buffer" || name == "training" || name == "precharge" || name == "early" || name == "reopen")
       return TEST_CASE;
     if (name == "core_reset") return TEST_CORE_RESET;
+    if (name == "core_reset_sweep") return TEST_CORE_RESET_SWEEP;
     if (name == "fabric_reset") return TEST_FABRIC_RESET;
     if (name == "ahb") return TEST_AHB;
     if (name == "collide") return TEST_COLLIDE;
@@ -3068,6 +3592,12 @@
   end
 
   initial begin
+    wait (started && test_number == TEST_CORE_RESET_SWEEP);
+    test_core_reset_sweep();
+    finish_run();
+  end
+
+  initial begin
     wait (started && test_number == TEST_FABRIC_RESET);
     test_fabric_reset();
     finish_run();
@@ -3109,7 +3639,7 @@
 
   initial begin
     #0.001;
-    forever #(period_ns / 2.0) clk = ~clk;
+    forever #(period_ns / 2.0) clk = clk_stopped ? 1'b0 : ~clk;
   end
 
   // The fabric clock is not locked to the core clock.
