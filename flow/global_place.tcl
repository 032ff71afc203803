source flow/common.tcl
load_stage $build/2_floorplan.odb
set_routing

set options {}
if {$::env(TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
global_placement -density $::env(PLACE_DENSITY) {*}$options

write_db $build/3_1_global_place.odb
