# CLOCKS
create_clock -name shift_core_clk -period 10000 [get_ports clk]
create_clock -name shift_fabric_clk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks shift_core_clk]
set_clock_uncertainty -setup 75 [get_clocks shift_fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {shift_core_clk shift_fabric_clk}]

# TEST CONTROLS
# Shift mode holds scan enable and test mode high: every flop loads its scan input and the internal resets
# follow the reset pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester holds both resets inactive through a shift sequence. Through the test bypass of the reset
# synchronizers they would otherwise reach the outputs through the flops' reset arcs.
set_case_analysis 1 [get_ports {rst_n hresetn}]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival shift_core_clk]
set fabric [at_mean_arrival shift_fabric_clk]

# SCAN PORTS
# The tester gets 40% of the shift period on each side. Chain 15 is the fabric chain.
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 15 ? $fabric : $core}]
  set_input_delay {*}$clock -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# FUNCTIONAL PORTS
# The functional interfaces are idle during shift. They keep the same 40% budget so that nothing is left
# unconstrained in this mode.
set core_inputs [get_ports -filter "direction == input" {dmd_* sch_* fill_* pf_*}]
set core_outputs [get_ports -filter "direction == output" {dmd_* sch_* fill_* pf_* rsp_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 4000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 4000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# CLOCK CROSSINGS
# Every chain stays in one clock domain. The functional crossings go through two-flop synchronizers or carry
# held data, so they keep the bound of the functional mode and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks shift_core_clk] -to [get_clocks shift_fabric_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks shift_fabric_clk] -to [get_clocks shift_core_clk]
set_false_path -hold -from [get_clocks shift_core_clk] -to [get_clocks shift_fabric_clk]
set_false_path -hold -from [get_clocks shift_fabric_clk] -to [get_clocks shift_core_clk]
