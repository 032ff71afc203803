source flow/common.tcl
load_stage $build/3_place.odb
set_routing
set block [ord::get_db_block]

# Nets of the tree below a clock net that reach register clock pins, found through the tree's buffers
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[$iterm getSigType] eq "CLOCK" && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $current }
  }
  return $leaves
}

proc tree_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
}

# Clock and arrival at the slow corner, midway between early and late, as the SDC measures the registers
proc slow_arrival {pin} {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    return [list $clock [dict get $corners slow]]
  }
  utl::error FLW 22 "no clock reaches [sta::get_full_name $pin]"
}

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, which clocks them far ahead of the registers
# that feed them. Their clock pins are taken off the net here and hung on the register tree afterwards.
set macro_clocks {}
set held 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [register_leaves [$iterm getNet]]]} { lappend pins $iterm }
  }
  if {![llength $pins]} continue
  lappend macro_clocks $inst $pins [[lindex $pins 0] getNet]
  foreach pin $pins {
    $pin disconnect
    incr held
  }
}
utl::info FLW 20 "$held SRAM clock pins held off the tree"

# CLOCK GATES
# Synthesis gives each enable one gate, up to 584 registers on one. The tree builder then builds a deep tree
# below such a gate and delays every other branch to match it. A gate with more than CTS_GATE_SINKS registers
# is cloned for each further group of them, split by location, and every gate takes the stronger CTS_GATE.
proc split_by_location {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set placed [lmap pin $pins { list $pin {*}[lrange [$pin getAvgXY] 1 2] }]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $placed]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 0 }]
  set high [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
  return [concat [split_by_location $low $limit] [split_by_location $high $limit]]
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE)]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  foreach group [lrange [split_by_location $sinks $::env(CTS_GATE_SINKS)] 1 end] {
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone$clones]
    set net [odb::dbNet_create $block [$gated getName]_clone$clones]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 23 "$clones clock gate clones added"
detailed_placement

# CLOCK TREE
set options {}
foreach {setting flag} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_BUFFER_DISTANCE -distance_between_buffers} {
  if {$::env($setting) ne ""} { lappend options $flag $::env($setting) }
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) 0] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr $::env(CTS_NDR) {*}$options

# SRAM TAPS
# Each SRAM hangs on the tree two levels above its nearest leaf: one buffer beside the tree buffer that the tap
# drives, and one beside the SRAM's clock pins. The pair stands in for the two tree buffers, and the second one
# drives the long wire up to the SRAM row.
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set hooks {}
set index 0
foreach {inst pins clock_net} $macro_clocks {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  foreach leaf [register_leaves $clock_net] {
    if {[$leaf getFirstOutput] eq "NULL"} continue
    lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} { utl::error FLW 21 "no register leaf found for [$inst getName]" }

  set stand_in [[$nearest getFirstOutput] getInst]
  set tap [tree_input $stand_in]
  set above [$tap getFirstOutput]
  if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
    set stand_in [$above getInst]
    set tap [tree_input $stand_in]
  }

  set previous $tap
  set first ""
  foreach place [list [$stand_in getLocation] [list $x $y]] {
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $previous }
      if {[$term isOutputSignal]} { $term connect $net }
    }
    if {$first eq ""} { set first $buffer }
    set previous $net
    incr index
  }
  foreach pin $pins { $pin connect $previous }
  lappend hooks [list $first $tap $stand_in [sta::find_pin [[lindex $pins 0] getName]]]
}

# An SRAM that is still clocked well after the mean register arrival moves its tap one level up the tree.
set targets {}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved {}
  foreach hook $hooks {
    lassign $hook first tap stand_in pin
    lassign [slow_arrival $pin] clock latency
    if {![dict exists $targets $clock]} {
      dict set targets $clock [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
    }
    set late [expr {$latency - [dict get $targets $clock]}]
    set above [$tap getFirstOutput]
    if {$late > 1e-12 * $::env(CTS_SRAM_LATE) && $above ne "NULL"
        && [string match BUF* [[[$above getInst] getMaster] getName]]} {
      set stand_in [$above getInst]
      set tap [tree_input $stand_in]
      foreach term [$first getITerms] {
        if {[$term isInputSignal]} {
          $term disconnect
          $term connect $tap
        }
      }
      $first setLocation {*}[$stand_in getLocation]
    }
    lappend moved [list $first $tap $stand_in $pin]
  }
  if {$moved eq $hooks} break
  set hooks $moved
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival, so the SDC is read again now that the tree exists.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints constraints/func.sdc
free_scan_enable
report_clock_skew -setup > $reports/cts_skew_before_repair.txt

# REPAIR
unset_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The delay cells are kept for hold repair, where each stands in for several buffers.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
restore_scan_enable
estimate_parasitics -placement
report_clock_arrivals $reports/cts_arrivals.txt
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_tns > $reports/cts_timing.txt
report_wns >> $reports/cts_timing.txt
report_worst_slack -max >> $reports/cts_timing.txt
report_worst_slack -min >> $reports/cts_timing.txt
tee -file $reports/cts_area.txt -quiet {report_design_area}
report_vt_mix $reports/cts_vt.txt
check_constrained cts

write_db $build/4_cts.odb
