source flow/common.tcl

read_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_constraints constraints/func.sdc

# OUTLINE
# The core size is a setting. The x margin grows so that the die stays exactly twice as wide as it is high.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_y $::env(CORE_MARGIN)
set margin_x [expr {$core_height + 2 * $margin_y - $core_width / 2.0}]
if {$margin_x < $margin_y} { utl::error FLW 10 "a core of $core_width x $core_height um leaves no 2:1 die" }
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $build/2_1_init.odb
