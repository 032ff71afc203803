source flow/common.tcl
load_stage $build/3_place.odb
set_routing
set block [ord::get_db_block]

# LEAF GROUPS
# The tree builder balances a gated branch against the register tree by padding the shorter one with delay
# buffers, which made a third of the latest insertion delay. Here every sink is put behind one cell of the
# same level before the tree is built: a clock gate, one of its clones or a leaf buffer, each driving at most
# CTS_LEAF_SINKS sinks from their centroid. The tree is then built on the clock roots alone, down to these cells.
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
  set groups [expr {([llength $pins] + $limit - 1) / $limit}]
  set half [expr {($groups / 2) * [llength $sorted] / $groups}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 0 }]
  set high [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
  return [concat [split_by_location $low $limit] [split_by_location $high $limit]]
}

proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

# Moves a group of sinks onto a new net driven by a new cell at their centroid
proc hang_group {block master name group inputs output_pin} {
  set cell [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  dict for {pin input} $inputs { [$cell findITerm $pin] connect $input }
  [$cell findITerm $output_pin] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  $cell setLocation {*}[centroid $group]
  $cell setPlacementStatus PLACED
  return $cell
}

set limit $::env(CTS_LEAF_SINKS)
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE)]
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set sram_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]

# Clock gates: each one keeps its first group and a clone takes each further group
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} { set scan_enable [[$inst getFirstOutput] getNet] }
}
set gates 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set groups [split_by_location [sink_pins $gated] $limit]
  $gate setLocation {*}[centroid [lindex $groups 0]]
  incr gates
  # A clone's scan enable is taken from the port's input buffer, not from its gate's scan-enable net. On that
  # net it could lie 100 um from the buffer that drives it, and in r07 four such pins came out of the last route
  # over the slew limit. On the port buffer's net the route stage's repair buffers them as a group.
  set inputs [dict create CLK [[$gate findITerm CLK] getNet] ENA [[$gate findITerm ENA] getNet] SE $scan_enable]
  foreach group [lrange $groups 1 end] {
    hang_group $block $gate_master [$gate getName]_clone$clones $group $inputs GCLK
    incr clones
  }
}

# Registers on a clock root get leaf buffers, and each SRAM a buffer of its own beside its clock pin
set roots {}
set leaves 0
set srams 0
foreach port {clk hclk} {
  set root [[$block findBTerm $port] getNet]
  lappend roots [$root getName]
  set registers {}
  foreach iterm [sink_pins $root] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] isBlock]} {
      hang_group $block $sram_master clkleaf_sram_$srams [list $iterm] [dict create A $root] Y
      incr srams
    } else {
      lappend registers $iterm
    }
  }
  foreach group [split_by_location $registers $limit] {
    hang_group $block $leaf_master clkleaf_$leaves $group [dict create A $root] Y
    incr leaves
  }
}
utl::info FLW 23 "$gates clock gates, $clones clones, $leaves leaf buffers and $srams SRAM buffers at the leaves"
detailed_placement

# CLOCK TREE
set options {}
foreach {setting flag} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_BUFFER_DISTANCE -distance_between_buffers} {
  if {$::env($setting) ne ""} { lappend options $flag $::env($setting) }
}
clock_tree_synthesis -clk_nets $roots -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) 0] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr $::env(CTS_NDR) {*}$options

# WIDE LEAVES
# A leaf group in a sparse region spans up to 90 um, and in run r07 fifteen of its registers saw 71 ps of clock
# slew at TT, against 60. A leaf cell whose sinks span more than CTS_LEAF_SPAN is swapped to the stronger cell
# after the tree is built, so that the tree itself is not changed.
set span [expr {$::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
set wide_buffer [[ord::get_db] findMaster $::env(CTS_WIDE_LEAF_BUFFER)]
set wide_gate [[ord::get_db] findMaster $::env(CTS_WIDE_GATE)]
set widened 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(CTS_LEAF_BUFFER) && [string match clkleaf_* [$inst getName]]} {
    set stronger $wide_buffer
  } elseif {$master eq $::env(CTS_GATE)} {
    set stronger $wide_gate
  } else {
    continue
  }
  set box [[[$inst getFirstOutput] getNet] getTermBBox]
  if {max([$box dx], [$box dy]) <= $span} continue
  $inst swapMaster $stronger
  incr widened
}
utl::info FLW 25 "$widened leaf cells with sinks over $::env(CTS_LEAF_SPAN) um swapped to the stronger cell"
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $reports/cts_arrivals_tree.txt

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

# CLOCK TRUNK RULE
# Nets of the tree above the leaf cells are routed at three times the width, with the wide-metal spacing of
# 72 nm. The deck forbids a width of an even multiple of the minimum (M6.W.3, M7.W.3), so twice is not legal.
# The leaf nets, driven by the clock gates and leaf buffers, keep the default rule for access to the many
# register pins.
create_ndr -name CLOCK_TRUNK -width {M6 0.096 M7 0.096} -spacing {M6 0.072 M7 0.072}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ([string match ICG* [[[$driver getInst] getMaster] getName]]
                            || [string match clkleaf_* [[$driver getInst] getName]])} continue
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
  incr trunks
}
utl::info FLW 24 "$trunks clock trunk nets on rule CLOCK_TRUNK"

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
