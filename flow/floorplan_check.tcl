source flow/common.tcl
load_stage $build/2_5_pdn.odb

# SUPPLIES
# An open shape or instance is only a warning in check_power_grid, so any warning stops the stage.
foreach net {VDD VSS} {
  utl::teeStringBegin
  check_power_grid -net $net
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING PSM-[0-9]+\].*$} $text warning]} {
    utl::error FLW 5 "$net is not fully connected: $warning"
  }
}

# CONSTRAINTS
check_constrained floorplan 1

write_db $build/2_floorplan.odb
