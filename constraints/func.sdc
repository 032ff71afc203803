# CLOCKS
create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name fabric_clk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# TEST CONTROLS
# Functional operation holds scan enable and test mode low. Shift timing is in the shift mode's own file.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they get twice the cell margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# DEMAND, SCHEDULER AND PREFETCH INTERFACES
foreach group {dmd sch pf} {
  set_input_delay {*}$core -max 445 [get_ports -filter "direction == input" ${group}_*]
  set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ${group}_*]
  set_output_delay {*}$core -max 445 [get_ports -filter "direction == output" ${group}_*]
  set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ${group}_*]
}

# RESPONSE INTERFACE
set_output_delay {*}$core -max 445 [get_ports rsp_*]
set_output_delay {*}$core -min 0 [get_ports rsp_*]

# FILL INTERFACE
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" fill_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" fill_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" fill_*]

# AHB-LITE INTERFACE
set_input_delay {*}$fabric -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]
# The AHB-Lite reset is released just after an hclk rising edge, and the fabric logic samples it like the bus
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# SCAN PORTS
# Scan ports carry no functional data, but the flow leaves scan enable free and repairs hold on the shift
# paths, so they keep the shift budget of 40% of their chain's period here too. Chain 15 is the fabric chain.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 15} {
    set clock $fabric
    set budget 1000
  } else {
    set clock $core
    set budget 444
  }
  set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# CORE RESET
# The core reset asserts asynchronously and is released through reset synchronizers, so only a bound on the
# wire from the pin is kept and hold is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# Every crossing between the core and fabric clocks goes through a two-flop synchronizer, or carries data that a
# synchronized handshake holds stable, so the paths are bounded for skew between bits instead of timed.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
