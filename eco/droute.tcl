# Route of the whole design from fresh guides, as in the base's repair stage (ECO_ROUTE=full). Inputs from the
# environment: ROUTE_IN, ROUTE_OUT and ROUTE_TAG, which names the reports.
source eco/common.tcl
read_libraries
read_db $::env(ROUTE_IN)
set_parasitics
set_routing
set block [ord::get_db_block]
set tag $::env(ROUTE_TAG)

# GLOBAL ROUTE
# The nets without wires get guides; the others keep the guides stored with them. With ROUTE_ALLOW_NONE and
# no net without wires, the database is written unchanged.
if {![llength [unwired_nets $block]] && [info exists ::env(ROUTE_ALLOW_NONE)] && $::env(ROUTE_ALLOW_NONE)} {
  set out [open $reports/${tag}_violations.txt w]
  puts $out "violations 0 (no net to route)"
  close $out
  write_db $::env(ROUTE_OUT)
  exit
}
global_route_clean $reports/${tag}_overflow.txt -verbose

# WIRES
# Every signal wire is removed and the whole design is routed again from the guides, as in the base's repair
# on the routed database. Routing only the changed nets with the rest kept is ECO_ROUTE=held (run r12).
set removed 0
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 131 "wires of $removed nets removed"

# VIA-1 KEEPOUTS
# The base's route needed these keepouts next to cells' own via-1 cuts (flow/cut_keepout.py); the cells have not
# moved, so the route starts with them, and they are removed again after it.
set v1 [[[ord::get_db] getTech] findLayer V1]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
set in [open $::env(BASE_KEEPOUTS)]
foreach line [split [read $in] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
    utl::error FLW 135 "unreadable keepout line in $::env(BASE_KEEPOUTS): $line"
  }
  lassign [lmap v $line { expr {round($v * $dbu)} }] xlo ylo xhi yhi
  lappend keepouts [odb::dbObstruction_create $block $v1 $xlo $ylo $xhi $yhi]
}
close $in
utl::info FLW 136 "[llength $keepouts] via-1 keepouts of the base"

# DETAILED ROUTE
utl::teeStringBegin
detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
set text [utl::teeStringEnd]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
if {![llength $counts]} { utl::error FLW 132 "the detailed router reported no violation count" }
set violations [lindex $counts end]
set out [open $reports/${tag}_violations.txt w]
puts $out "violations $violations"
close $out
if {$violations != 0} {
  write_db $::env(ROUTE_OUT).failed.odb
  utl::error FLW 133 "$violations routing violations remain, see $reports/${tag}_drc.rpt"
}
set antennas [check_antennas -report_file $reports/${tag}_antennas.txt]
if {$antennas != 0} {
  write_db $::env(ROUTE_OUT).failed.odb
  utl::error FLW 134 "$antennas nets break antenna rules"
}

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
write_db $::env(ROUTE_OUT)
