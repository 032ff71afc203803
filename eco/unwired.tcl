# Count of signal nets with pins but no wire, written to UNWIRED_OUT
source eco/common.tcl
read_db $::env(ROUTE_IN)
set out [open $::env(UNWIRED_OUT) w]
puts $out [llength [unwired_nets [ord::get_db_block]]]
close $out
