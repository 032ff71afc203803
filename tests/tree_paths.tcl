# Clock path, level by level, to the latest and the earliest core-clock sink at SS. Environment: ODB, OUT, and
# SPEF for extracted wires (else the wires are estimated from placement).
source flow/common.tcl
read_libraries
read_db $::env(ODB)
set_parasitics
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc constraints/func.sdc

# LATEST AND EARLIEST SINK
set latest ""
set earliest ""
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set time [dict get $corners slow]
  if {$latest eq "" || $time > $latest_time} { lassign [list $pin $time] latest latest_time }
  if {$earliest eq "" || $time < $earliest_time} { lassign [list $pin $time] earliest earliest_time }
}
set out [open $::env(OUT) w]
puts $out [format "latest %s %.1f ps, earliest %s %.1f ps (slow, midway between early and late)" \
  [sta::get_full_name $latest] [expr {$latest_time * 1e12}] [sta::get_full_name $earliest] [expr {$earliest_time * 1e12}]]
close $out

# PATHS
# The launch side of a path from the sink's register shows its clock path. An SRAM is reached as an endpoint.
foreach pin [list $latest $earliest] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set through [list -to [get_pins $name/*]]
  } else {
    set through [list -from [get_pins $name/CLK]]
  }
  report_checks -path_delay max -scenes slow {*}$through -format full_clock_expanded \
    -fields {input_pins fanout cap slew} >> $::env(OUT)
}
