source eco/common.tcl
read_libraries
read_db $build/4_droute.odb
set_parasitics
set_routing
set block [ord::get_db_block]

# PARASITICS
# From an extraction in a session of its own, since extraction reorders the wires of the database that it reads
# and drops the router's patches, and this database keeps its wires.
read_spef -corner slow $build/4_repair_before.spef
read_spef -corner fast $build/4_repair_before.spef
set ::clock_tree_built 1
read_constraints $eco_sdc
set_dont_use $::env(DONT_USE)
set_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
write_interface_slacks $reports/eco_routed_before.txt "after the detailed route, extracted wires"
free_scan_enable
set out [open $reports/eco_routed_timing.txt w]
puts $out [timing_line "before the repair"]

# REPAIR
# The margins of the base's own repair on extracted wires. Only the nets of the cells that this repair
# changes are routed again afterwards, so the spread between this extraction and the final one is smaller
# than the base's, whose repair is followed by a route of the whole design.
set before [cell_snapshot $block]
set clock_cells [clock_tree_cells $block]
set frozen [freeze_outside_cones $block $clock_cells]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
unset_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
set_dont_use $::env(HOLD_CELLS)
thaw $frozen
check_sequential_unchanged $block $before $clock_cells
puts $out [timing_line "after the repair"]
close $out
write_interface_slacks $reports/eco_routed_after.txt "after the repair on extracted wires"

# LEGALISATION
legalize_changed $block $before

# CHANGED CELLS
set changed [report_changed_cells $block $before $reports/eco_routed_cells.txt]
clear_changed_wires $changed

write_db $build/4_repair_placed.odb
