set_thread_count $::env(NUM_THREADS)
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set out $::env(VIEW_OUT)/[$block getName]

# ABSTRACT
# The M9 straps are the block's supply pins and come out as VDD and VSS pins of the macro.
write_abstract_lef $out.lef

# NETLIST
# Taps and fill hold no devices, so the netlist leaves them out. Supply pins stay for LVS at the next level.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { dict set physical [$master getName] 1 }
}
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $out.v

# OUTLINE
# The die goes beside the views for the check that compares it with the macro's size.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set file [open $::env(VIEW_OUT)/logs/die.txt w]
puts $file [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {double($value) / $units}}]]
close $file

foreach file [list $out.lef $out.v] {
  if {![file exists $file] || [file size $file] == 0} { utl::error FLW 61 "$file is empty" }
}
