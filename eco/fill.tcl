source eco/common.tcl
read_libraries
read_db $build/4_cuts.odb

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/5_route.odb
