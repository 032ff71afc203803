source eco/common.tcl
source eco/eco2_common.tcl
read_libraries
read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [read_scope $build/1_logic_scope.txt] flops cells endpoints

# CELLS BEFORE THE PLACEMENT
# The snapshot leaves out the new cells, so that legalize_changed locks every other cell.
set before [dict create]
dict for {name figures} [cell_snapshot $block] {
  if {![dict exists $flops $name] && $name ni $cells} { dict set before $name $figures }
}

# NEW FLOPS
# Each goes to the place that the scan step chose within the reach of its clock leaf.
set targets [dict create]
set in [open $build/2_scan_places.txt]
foreach line [split [read $in] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  if {![llength $words]} continue
  lassign $words name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 172 "new flop $name is not in the database" }
  $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  dict set targets $name [list $x $y]
}
close $in
foreach name [dict keys $flops] {
  if {![dict exists $targets $name]} { utl::error FLW 173 "the scan step gave no place for $name" }
}

# NEW LOGIC
# Each new gate goes to the mean place of the cells that share its nets, new gates included, which settles
# within a few rounds since every chain of new gates ends on placed cells.
proc neighbour_places {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lappend points [dict get $placed [$neighbour getName]]
    }
  }
  return $points
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] in $cells} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} continue
  set box [$inst getBBox]
  dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $cells {
    set inst [$block findInst $name]
    set points [neighbour_places $inst $placed]
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set placed $name [list $x $y]
  }
}
foreach name $cells {
  if {![dict exists $placed $name]} { utl::error FLW 174 "new cell $name has no placed neighbour" }
  set inst [$block findInst $name]
  lassign [dict get $placed $name] x y
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] \
    [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  dict set targets $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# LEGALISATION
# Fillers are taken out so that the new cells find room, and go back in the fill step.
remove_fillers
legalize_changed $block $before

# CHECKS
set moved 0
dict for {name figures} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $figures 1]} { incr moved }
}
if {$moved} { utl::error FLW 175 "legalisation moved $moved cells other than the new ones" }
check_leaf_rules $block [dict keys $flops]

# REPORT
set out [open $reports/eco2_place.txt w]
puts $out [format "%-48s %-22s %9s %9s %10s" cell master x y "moved (um)"]
dict for {name target} $targets {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $out [format "%-48s %-22s %9.3f %9.3f %10.2f" $name [[$inst getMaster] getName] $x $y \
    [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]
}
puts $out "\n[dict size $targets] new cells placed, no other cell moved"
close $out

write_db $build/3_place.odb
