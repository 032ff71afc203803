# Detailed route of the nets whose wires flow/cut_keepout.py removed, around its via-1 obstructions.
# Inputs from the environment: CUT_IN (database with the obstructions), CUT_OUT, CUT_TAG (name of the reports).
# The nets keep the guides of the last global route. With no net to route (no close pair), the database is
# written unchanged.
source flow/common.tcl
read_db $::env(CUT_IN)
set_routing
set block [ord::get_db_block]
set tag $::env(CUT_TAG)

set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {![llength [$net getGuides]]} {
    utl::error FLW 141 "net [$net getName] has neither wires nor guides, so the detailed router can't route it"
  }
  incr unwired
}
utl::info FLW 142 "$unwired nets to route again"
if {$unwired == 0} {
  set out [open $reports/${tag}_violations.txt w]
  puts $out "violations 0 (no net to route)"
  close $out
  write_db $::env(CUT_OUT)
  exit
}

utl::teeStringBegin
detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
set text [utl::teeStringEnd]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
if {![llength $counts]} { utl::error FLW 143 "the detailed router reported no violation count" }
set violations [lindex $counts end]
set out [open $reports/${tag}_violations.txt w]
puts $out "violations $violations"
close $out
if {$violations != 0} {
  write_db $::env(CUT_OUT).failed.odb
  utl::error FLW 144 "$violations routing violations remain, see $reports/${tag}_drc.rpt"
}
set antennas [check_antennas -report_file $reports/${tag}_antennas.txt]
if {$antennas != 0} {
  write_db $::env(CUT_OUT).failed.odb
  utl::error FLW 145 "$antennas nets break antenna rules"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 146 "net [$net getName] is still without wires"
  }
}

write_db $::env(CUT_OUT)
