source flow/common.tcl
load_stage $build/3_2_scan.odb
set_routing
check_constrained stitched

# PORT BUFFERS
free_scan_enable
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SLVT is kept for timing repair only, which holds its share well under the cap.
unset_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
restore_scan_enable
estimate_parasitics -placement
report_tns > $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
report_worst_slack -max >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
tee -file $reports/place_area.txt -quiet {report_design_area}
report_vt_mix $reports/place_vt.txt
check_constrained place

write_db $build/3_place.odb
