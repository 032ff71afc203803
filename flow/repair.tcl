source flow/common.tcl
read_libraries
read_db $build/5_2_droute.odb
set_parasitics
set_routing
set block [ord::get_db_block]

# The congestion table must show no overflow, else the stage stops; the same check as in the
# route stage, kept here so that this stage's inputs are its own files.
proc global_route_clean {report args} {
  utl::teeStringBegin
  global_route {*}$args
  set text [utl::teeStringEnd]
  set out [open $report w]
  puts $out $text
  close $out
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text]
  if {![llength $totals]} { utl::error FLW 55 "no congestion table in the global router's output, see $report" }
  set overflow [lindex $totals end]
  if {$overflow != 0} { utl::error FLW 56 "global routing left an overflow of $overflow, see $report" }
}

# PARASITICS
# The repair works on extracted wires, since the last global route and extraction move slack by tens of ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file delete [$block getName].totCap
write_spef $build/5_3_repair_before.spef
read_spef -corner slow $build/5_3_repair_before.spef
read_spef -corner fast $build/5_3_repair_before.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_dont_use $::env(DONT_USE)
set_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
free_scan_enable
report_tns > $reports/repair_before.txt
report_wns >> $reports/repair_before.txt
report_worst_slack -min >> $reports/repair_before.txt

# CELLS BEFORE THE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Extraction puts some long nets over the slew limit that the estimate kept under it.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
unset_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# LEGALISATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 50 "[llength $changed] cells added or resized by the repair"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTE AGAIN
# An incremental global route on the routed database (global_route -start_incremental and
# -end_incremental around the wires of the changed nets) left guides that missed the pins of
# about 11,000 untouched nets, and the detailed router then crashed (run r06). So the detailed
# route starts again for the whole design: the global router routes the nets that have no wires
# (those of new and changed cells; the congestion table must show no overflow), the other nets
# keep the guides stored with them, every signal wire is removed, and the detailed router routes
# all nets from the guides.
global_route_clean $reports/repair_overflow.txt -verbose
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 51 "wires of $removed nets removed"

# DETAILED ROUTE
utl::teeStringBegin
detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
set text [utl::teeStringEnd]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
if {![llength $counts]} { utl::error FLW 52 "the detailed router reported no violation count" }
set violations [lindex $counts end]
set out [open $reports/repair_violations.txt w]
puts $out "violations $violations"
close $out
if {$violations != 0} {
  write_db $build/5_3_repair_failed.odb
  utl::error FLW 53 "$violations routing violations remain after the repair, see $reports/repair_drc.rpt"
}
set antennas [check_antennas -report_file $reports/repair_antennas.txt]
if {$antennas != 0} {
  write_db $build/5_3_repair_failed.odb
  utl::error FLW 54 "$antennas nets break antenna rules after the repair"
}

write_db $build/5_3_repair.odb
