source eco/common.tcl
read_libraries
read_db $build/3_repair.odb
set_parasitics
set_routing
set block [ord::get_db_block]
if {![grt::have_routes]} { utl::error FLW 130 "3_repair.odb holds no global routes" }

# WIRES
# Every signal wire is removed and the whole design is routed again from the guides, as in the base's repair
# on the routed database. Routing only the changed nets can stop the router on untouched ones (DRT-1231).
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
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set text [utl::teeStringEnd]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
if {![llength $counts]} { utl::error FLW 132 "the detailed router reported no violation count" }
set violations [lindex $counts end]
set out [open $reports/eco_violations.txt w]
puts $out "violations $violations"
close $out
if {$violations != 0} {
  write_db $build/4_droute_failed.odb
  utl::error FLW 133 "$violations routing violations remain, see $reports/eco_drc.rpt"
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
if {$antennas != 0} {
  write_db $build/4_droute_failed.odb
  utl::error FLW 134 "$antennas nets break antenna rules"
}

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
write_db $build/4_droute.odb
