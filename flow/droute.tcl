source flow/common.tcl
set ::clock_tree_built 1
load_stage $build/5_1_groute.odb
set_routing
if {![grt::have_routes]} { utl::error FLW 32 "5_1_groute.odb holds no global routes" }

# DETAILED ROUTE
utl::teeStringBegin
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set text [utl::teeStringEnd]

# CHECKS
# A failed database is kept under its own name, so that the next stage never starts from it.
set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
if {![llength $counts]} { utl::error FLW 33 "the detailed router reported no violation count" }
set violations [lindex $counts end]
set out [open $reports/route_violations.txt w]
puts $out "violations $violations"
close $out
if {$violations != 0} {
  write_db $build/5_2_droute_failed.odb
  utl::error FLW 34 "$violations routing violations remain, see $reports/route_drc.rpt"
}

# The platform has no antenna rules, so this only confirms that nothing in the technology LEF is broken.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
if {$antennas != 0} {
  write_db $build/5_2_droute_failed.odb
  utl::error FLW 35 "$antennas nets break antenna rules"
}

write_db $build/5_2_droute.odb
