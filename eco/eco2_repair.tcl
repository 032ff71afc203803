# Repair of the changed cones, once on placement estimates for the new nets and once on extracted wires.
# Inputs from the environment: REPAIR_IN, REPAIR_SPEF (extraction of REPAIR_IN in a session of its own),
# REPAIR_OUT, REPAIR_TAG, which names the reports, and REPAIR_SETUP_MARGIN.
source eco/common.tcl
source eco/eco2_common.tcl
read_libraries
read_db $::env(REPAIR_IN)
set_parasitics
set_routing
set block [ord::get_db_block]
set tag $::env(REPAIR_TAG)
lassign [read_scope $build/1_logic_scope.txt] flops cells endpoints

# PARASITICS
# Nets without wires (the new and rewired ones before the first route) get placement estimates, added to the
# extracted SPEF of each corner, since reading a SPEF drops every estimate.
set unrouted [unwired_nets $block]
if {[llength $unrouted]} {
  set out [open $build/${tag}_unrouted.txt w]
  foreach net $unrouted { puts $out [$net getName] }
  close $out
  estimate_parasitics -placement -spef_file $build/${tag}_estimate.spef
  foreach corner {slow fast} {
    exec python3 eco/spef_merge.py $::env(REPAIR_SPEF) $build/${tag}_estimate_$corner.spef \
      $build/${tag}_unrouted.txt $build/${tag}_$corner.spef >@ stdout
    read_spef -corner $corner $build/${tag}_$corner.spef
  }
} else {
  read_spef -corner slow $::env(REPAIR_SPEF)
  read_spef -corner fast $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_constraints $eco_sdc
set_dont_use $::env(DONT_USE)
set_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
free_scan_enable
set out [open $reports/eco2_${tag}_timing.txt w]
write_cone_rows $out "changed cones before the repair, scan_en free, [llength $unrouted] nets estimated" \
  [cone_rows $block $flops $endpoints]
puts $out [timing_line "design before"]

# SCOPE OF THE REPAIR
# The combinational cells ahead of the changed endpoints and of the new flops' D and scan inputs, the cells
# after the new flops up to the next registers, the nets that they and the new flops drive, and every cell on
# those nets. Everything else is dont_touch, as in the second stepping's repair, and so are the clock tree,
# the flops and the clock gates.
proc freeze_outside_patch {block clock_cells flops endpoints} {
  set pins {}
  foreach endpoint $endpoints { lappend pins [inst_pin $block {*}$endpoint] }
  set starts {}
  dict for {name clock} $flops {
    lappend pins [inst_pin $block $name D] [inst_pin $block $name SI]
    lappend starts [inst_pin $block $name QN]
  }
  set cone [dict create]
  foreach cell [concat [get_fanin -to $pins -only_cells -flat] [get_fanout -from $starts -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] isBlock] || [dict exists $clock_cells [$inst getName]]} continue
    if {[regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} continue
    dict set cone [$inst getName] $inst
  }
  set open_nets [dict create]
  foreach net [signal_nets $block] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $cone $name] || [dict exists $flops $name]} { dict set open_nets [$net getName] $net }
    }
  }
  set open $cone
  dict for {name net} $open_nets {
    foreach iterm [$net getITerms] { dict set open [[$iterm getInst] getName] [$iterm getInst] }
  }
  set frozen {}
  foreach inst [$block getInsts] {
    if {![dict exists $open [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen $inst
    }
  }
  foreach net [signal_nets $block] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend frozen $net
    }
  }
  utl::info FLW 182 "repair scope: [dict size $cone] cone cells, [dict size $open_nets] nets, [dict size $open] cells on them"
  return $frozen
}

set before [cell_snapshot $block]
set clock_cells [clock_tree_cells $block]
set frozen [freeze_outside_patch $block $clock_cells $flops $endpoints]

# REPAIR
# The second stepping's margins: its repair on estimates aims at the base's setup margin of the repair on
# estimated wires, its repair on extracted wires at the margins of the base's own repair on the routed
# database. The resizer skips gate cloning, buffer removal and pin swaps, which disconnect pins from dont_touch
# nets.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
unset_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
set_dont_use $::env(HOLD_CELLS)
thaw $frozen
check_sequential_unchanged $block $before $clock_cells
write_cone_rows $out "changed cones after the repair" [cone_rows $block $flops $endpoints]
puts $out [timing_line "design after"]
close $out

# LEGALISATION
remove_fillers
legalize_changed $block $before

# CHANGED CELLS
set changed [report_changed_cells $block $before $reports/eco2_${tag}_cells.txt]
clear_changed_wires $changed

write_db $::env(REPAIR_OUT)
