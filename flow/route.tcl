source flow/common.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
set_routing
check_constrained route

# The congestion table must show no overflow, else the stage stops. A run without the table fails too.
proc global_route_clean {report args} {
  utl::teeStringBegin
  global_route {*}$args
  set text [utl::teeStringEnd]
  set out [open $report w]
  puts $out $text
  close $out
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text]
  if {![llength $totals]} { utl::error FLW 30 "no congestion table in the global router's output, see $report" }
  set overflow [lindex $totals end]
  if {$overflow != 0} { utl::error FLW 31 "global routing left an overflow of $overflow, see $report" }
}

# GLOBAL ROUTE
global_route_clean $reports/route_overflow.txt -verbose

# REPAIR
free_scan_enable
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

unset_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
set_dont_use $::env(DONT_USE)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
# The delay cells are kept for hold repair, where each stands in for several buffers.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# The incremental router prints no congestion table, so the guides for detailed routing come from a full run.
global_route_clean $reports/route_overflow_final.txt -verbose -congestion_report_file $reports/route_congestion.rpt

# REPORTS
restore_scan_enable
estimate_parasitics -global_routing
report_clock_arrivals $reports/route_arrivals.txt
report_clock_skew -setup > $reports/route_skew.txt
report_clock_skew -hold >> $reports/route_skew.txt
report_tns > $reports/route_timing.txt
report_wns >> $reports/route_timing.txt
report_worst_slack -max >> $reports/route_timing.txt
report_worst_slack -min >> $reports/route_timing.txt
tee -file $reports/route_area.txt -quiet {report_design_area}
report_vt_mix $reports/route_vt.txt
check_constrained route

write_db $build/5_1_groute.odb
