source eco/common.tcl
read_libraries
read_db $build/5_route.odb
set_parasitics

# DATABASE AND DEF
# Both are written ahead of extraction, which drops the router's patches.
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_boxes $build/6_final.boxes

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file delete [[ord::get_db_block] getName].totCap
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $eco_sdc
check_constrained final

# TIMING
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/final_hold.rpt
set out [open $reports/final_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $out [format "%-5s %-5s wns %8.2f tns %10.2f" $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
close $out
report_clock_skew -setup -include_internal_latency > $reports/final_skew.txt
report_clock_skew -hold -include_internal_latency >> $reports/final_skew.txt
report_clock_arrivals $reports/final_arrivals.txt
write_interface_slacks $reports/final_interfaces.txt "third revision, second-stepping budgets"

# AREA AND CELLS
tee -file $reports/final_area.txt -quiet {report_design_area}
tee -file $reports/final_cells.txt -quiet {report_cell_usage}
report_vt_mix $reports/final_vt.txt

# SUMMARY
proc report_line {file pattern} {
  if {![file exists $file]} { utl::error FLW 140 "$file is missing" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text line]} { utl::error FLW 141 "$file has no line matching $pattern" }
  return $line
}
set out [open $reports/final_summary.txt w]
puts $out "instances [llength [[ord::get_db_block] getInsts]]"
puts $out [report_line $reports/final_area.txt {^Design area.*$}]
foreach {label file} {"logic change" eco2_logic.txt "repair on estimates" eco2_estimate_cells.txt
                      "repair on extracted wires" eco2_routed_cells.txt} {
  puts $out "$label [report_line $reports/$file {^total .*$}]"
}
# ECO2_ROUTE=defheld writes its own reports, and routes nothing after a repair that added no net.
if {[file exists $reports/eco2_defheld.txt]} {
  puts $out "global route [report_line $reports/eco2_defheld_overflow.txt {^Total\s.*$}]"
  puts $out "detailed route [report_line $reports/eco2_defheld.txt {^global route overflow .*$}]"
  if {[file exists $reports/eco2_repair_defheld.txt]} {
    puts $out "route after the repair [report_line $reports/eco2_repair_defheld.txt {^global route overflow .*$}]"
  } else {
    puts $out "route after the repair: nets without wires [report_line $reports/eco2_repair_unwired.txt {^0$}]"
  }
} else {
  puts $out "global route [report_line $reports/eco2_overflow.txt {^Total\s.*$}]"
  puts $out "detailed route [report_line $reports/eco2_violations.txt {^violations \d+$}]"
  puts $out "route after the repair [report_line $reports/eco2_repair_violations.txt {^violations \d+.*$}]"
}
puts $out "SLVT [report_line $reports/final_vt.txt {^SLVT.*$}]"
close $out
