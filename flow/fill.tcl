source flow/common.tcl
read_libraries
read_db $build/5_4_cuts.odb

# The filler of each row segment must match the threshold flavour of the cells beside it, so every flavour in
# use has its fillers in FILL_CELLS.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/5_route.odb
