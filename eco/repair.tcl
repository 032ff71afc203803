source eco/common.tcl
read_libraries
read_db $build/2_groute.odb
set_parasitics
set_routing
set block [ord::get_db_block]

# PARASITICS
# Routed nets get extracted parasitics. The moved ports' nets have guides and no wires yet, and reading a SPEF
# drops every estimate, so their placement estimates are added to the extracted SPEF of each corner.
set out [open $build/3_repair_unrouted.txt w]
foreach net [unwired_nets $block] { puts $out [$net getName] }
close $out
estimate_parasitics -placement -spef_file $build/3_repair_estimate.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file delete [$block getName].totCap
write_spef $build/3_repair_extracted.spef
foreach corner {slow fast} {
  exec python3 eco/spef_merge.py $build/3_repair_extracted.spef $build/3_repair_estimate_$corner.spef \
    $build/3_repair_unrouted.txt $build/3_repair_$corner.spef >@ stdout
  read_spef -corner $corner $build/3_repair_$corner.spef
}
set ::clock_tree_built 1
read_constraints $eco_sdc
set_dont_use $::env(DONT_USE)
set_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
write_interface_slacks $reports/eco_repair_before.txt "before the repair, moved ports' nets estimated, others extracted"
free_scan_enable

# CELLS BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# DEMAND INPUT REPEATERS
# The port buffers of the demand inputs stay where the base placed them, about 130 um east of the moved pins.
# A repeater at each pin drives that wire instead of the port, so that the repair can size it and split the
# wire. insert_buffer appends a number to the names given, and crashes without them.
set core_bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron]) + 0.5}]
set repeaters 0
foreach port [get_ports -filter "direction == input" dmd_*] {
  set bterm [$block findBTerm [get_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set far 0
  foreach iterm [[$bterm getNet] getITerms] {
    set distance [expr {abs([lindex [[$iterm getInst] getLocation] 0] - $x) / [$block getDbUnitsPerMicron]}]
    if {$distance > $::env(ECO_REPEATER_DISTANCE)} { set far 1 }
  }
  if {!$far} continue
  set net [get_nets [[$bterm getNet] getName]]
  insert_buffer -net $net -buffer_cell $::env(ECO_REPEATER) \
    -location [list [expr {$x / [$block getDbUnitsPerMicron]}] $core_bottom] \
    -buffer_name eco_dmd_repeater_$repeaters -net_name eco_dmd_$repeaters
  incr repeaters
}
utl::info FLW 124 "$repeaters demand input repeaters inserted"

# SCOPE OF THE REPAIR
# Only the cones of the moved ports and of the re-budgeted response outputs may change: the combinational
# cells from each input to its first registers and from the last registers to each output, and the nets that
# they drive. Every other net is dont_touch for the repair, and so is every cell that neither lies in a cone
# nor sits on one of its nets, since the resizer stops on a dont_touch load of a net that it buffers. Flops
# and clock gates on those nets stay as they are because DONT_USE bars their masters.
set clock_cells [clock_tree_cells $block]
set inputs [get_ports -filter "direction == input" {dmd_* fill_*}]
set outputs [get_ports -filter "direction == output" {dmd_* fill_* rsp_*}]
set cone [dict create]
foreach cell [concat [get_fanout -from $inputs -only_cells -flat] [get_fanin -to $outputs -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] isBlock] || [dict exists $clock_cells [$inst getName]]} continue
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} continue
  dict set cone [$inst getName] $inst
}
set open_nets [dict create]
foreach net [signal_nets $block] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
      dict set open_nets [$net getName] $net
    }
  }
}
foreach port [concat $inputs $outputs] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net ne "NULL"} { dict set open_nets [$net getName] $net }
}
set open $cone
dict for {name net} $open_nets {
  foreach iterm [$net getITerms] { dict set open [[$iterm getInst] getName] [$iterm getInst] }
}
set frozen_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $open [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_insts $inst
  }
}
set frozen_nets {}
foreach net [signal_nets $block] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
utl::info FLW 120 "repair scope: [dict size $cone] cone cells, [dict size $open_nets] nets, [dict size $open] cells on them"

# REPAIR
# The base's margins of its own repair on the routed database, but for setup the margin of its repair on
# estimated wires: the new and moved nets carry placement estimates here. With the 15 ps of ECO_SETUP_MARGIN
# the demand inputs stood at +15.1 ps on the estimate and at -11.7 ps once routed and extracted (development
# run on the r07 database). The resizer skips gate cloning, buffer removal and pin swaps, which disconnect
# pins from dont_touch nets.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
unset_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
set_dont_use $::env(HOLD_CELLS)
foreach inst $frozen_insts { $inst setDoNotTouch 0 }
foreach net $frozen_nets { $net setDoNotTouch 0 }
# The clock tree, the flops and the clock gates must come out unchanged.
dict for {name figures} $before {
  set master [lindex $figures 0]
  if {![dict exists $clock_cells $name] && ![regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} $master]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 123 "the repair changed $name ($master)"
  }
}
write_interface_slacks $reports/eco_repair_after.txt "after the repair, estimated wires on changed nets"

# LEGALISATION
# Fillers are taken out so that new and resized cells find room, and go back in the fill step. Cells that the
# repair left alone are locked, so that only new and resized cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED CELLS
proc cell_kind {master} {
  switch -regexp -- $master {
    {^HB} { return "delay cell" }
    {^BUF} { return buffer }
    {^INV} { return inverter }
    default { return logic }
  }
}
set counts [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $before $name]} {
    set change added
  } else {
    lassign [dict get $before $name] old_master old_location
    if {$old_master ne $master} {
      set change resized
    } elseif {$old_location ne [$inst getLocation]} {
      set change moved
    } else {
      continue
    }
  }
  dict incr counts "$change [cell_kind $master]"
  lappend changed $inst
}
set removed 0
dict for {name figures} $before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $figures 0]]} { incr removed }
}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP} && ![[$inst getMaster] isBlock]} { incr placed }
}
set out [open $reports/eco_cells.txt w]
puts $out [format "%-22s %6s" change cells]
foreach key [lsort [dict keys $counts]] { puts $out [format "%-22s %6d" $key [dict get $counts $key]] }
puts $out [format "%-22s %6d" removed $removed]
puts $out [format "%-22s %6d of %d standard cells (%.2f%%)" total [llength $changed] $placed \
  [expr {100.0 * [llength $changed] / $placed}]]
close $out
utl::info FLW 121 "[llength $changed] cells added, resized or moved, $removed removed"

# GLOBAL ROUTE OF THE CHANGED NETS
# Nets on new, resized or moved cells lose their wires, so that the global router gives them fresh guides.
set cleared 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
utl::info FLW 122 "wires of $cleared nets removed"
global_route_clean $reports/eco_repair_overflow.txt -verbose

write_db $build/3_repair.odb
