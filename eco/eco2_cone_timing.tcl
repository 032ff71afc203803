# Timing of the changed cones on a routed database with its SPEF. Inputs from the environment: CONE_ODB,
# CONE_SPEF, CONE_REPORT and CONE_TITLE.
source eco/common.tcl
source eco/eco2_common.tcl
read_libraries
read_db $::env(CONE_ODB)
set_parasitics
set block [ord::get_db_block]
lassign [read_scope $build/1_logic_scope.txt] flops cells endpoints
read_spef -corner slow $::env(CONE_SPEF)
read_spef -corner fast $::env(CONE_SPEF)
set ::clock_tree_built 1
read_constraints $eco_sdc

set out [open $::env(CONE_REPORT) w]
write_cone_rows $out "$::env(CONE_TITLE), scan_en 0 as in the SDC" [cone_rows $block $flops $endpoints]
puts $out [timing_line "whole design"]
free_scan_enable
write_cone_rows $out "$::env(CONE_TITLE), scan_en free" [cone_rows $block $flops $endpoints]
close $out
