source flow/common.tcl
read_libraries
read_db $build/5_2_droute.odb
set_parasitics
set_routing
set block [ord::get_db_block]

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
global_route -start_incremental
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The wires of every net on a changed cell are removed, so that the detailed router connects them again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 51 "[dict size $nets] nets routed again"
global_route -end_incremental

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

write_db $build/5_3_repair.odb
