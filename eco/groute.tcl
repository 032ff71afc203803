source eco/common.tcl
read_libraries
read_db $build/1_pins.odb
set_parasitics
set_routing
set block [ord::get_db_block]

# GLOBAL ROUTE OF THE MOVED NETS
# The global router routes only the nets without wires, which are the moved ports' nets, and the other nets
# keep the guides stored with them.
set unrouted [unwired_nets $block]
utl::info FLW 110 "[llength $unrouted] signal nets have no wires"
global_route_clean $reports/eco_groute_overflow.txt -verbose
foreach net $unrouted {
  if {![llength [$net getGuides]]} { utl::error FLW 111 "[$net getName] got no global route" }
}

write_db $build/2_groute.odb
