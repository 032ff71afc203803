source flow/common.tcl
source flow/named_paths.tcl
load_stage $build/3_place.odb
set_routing

# Congestion is judged here, on the placed design, rather than in detailed routing.
tee -file $reports/groute_overflow.txt -quiet {
  global_route -verbose -congestion_report_file $reports/groute_congestion.rpt
}
estimate_parasitics -global_routing

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/groute_hold.rpt
report_tns > $reports/groute_timing.txt
report_wns >> $reports/groute_timing.txt
report_worst_slack -max >> $reports/groute_timing.txt
report_worst_slack -min >> $reports/groute_timing.txt
tee -file $reports/groute_area.txt -quiet {report_design_area}
report_vt_mix $reports/groute_vt.txt
report_named_paths $reports/groute_named_paths.rpt
check_constrained groute

write_db $build/3_groute.odb

write_boxes $build/3_groute.boxes
