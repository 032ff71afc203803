source eco/common.tcl
read_libraries
read_db $build/2_groute.odb
set_parasitics
set_routing
set block [ord::get_db_block]

# PARASITICS
# Routed nets get extracted parasitics, from an extraction in a session of its own (3_repair_extracted.spef):
# extraction reorders the wires of the database that it reads, and this database keeps its wires. The moved ports' nets have guides and no wires yet, and reading a SPEF
# drops every estimate, so their placement estimates are added to the extracted SPEF of each corner.
set out [open $build/3_repair_unrouted.txt w]
foreach net [unwired_nets $block] { puts $out [$net getName] }
close $out
estimate_parasitics -placement -spef_file $build/3_repair_estimate.spef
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
set before [cell_snapshot $block]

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
set clock_cells [clock_tree_cells $block]
set frozen [freeze_outside_cones $block $clock_cells]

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
thaw $frozen
check_sequential_unchanged $block $before $clock_cells
write_interface_slacks $reports/eco_repair_after.txt "after the repair, estimated wires on changed nets"

# LEGALISATION
# Fillers are taken out so that new and resized cells find room, and go back in the fill step.
remove_fillers
legalize_changed $block $before

# CHANGED CELLS
set changed [report_changed_cells $block $before $reports/eco_cells.txt]

# WIRES OF THE CHANGED NETS
# The detailed route step gives them guides and wires (eco/route_held.py).
clear_changed_wires $changed

write_db $build/3_repair.odb
