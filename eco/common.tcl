source flow/common.tcl

set eco_sdc eco/func.sdc

# The congestion table must show no overflow, else the step stops. A run without the table fails too.
proc global_route_clean {report args} {
  utl::teeStringBegin
  global_route {*}$args
  set text [utl::teeStringEnd]
  set out [open $report w]
  puts $out $text
  close $out
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text]
  if {![llength $totals]} { utl::error FLW 101 "no congestion table in the global router's output, see $report" }
  set overflow [lindex $totals end]
  if {$overflow != 0} { utl::error FLW 102 "global routing left an overflow of $overflow, see $report" }
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  return $nets
}

proc unwired_nets {block} {
  set nets {}
  foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Buffers, inverters and clock gates reached from the clock ports, up to the registers and SRAM clock pins
proc clock_tree_cells {block} {
  set cells [dict create]
  set queue {}
  foreach port {clk hclk} { lappend queue [[$block findBTerm $port] getNet] }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} continue
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $cells
}

# Worst slack of each interface group that the second stepping moves or budgets afresh, at SS for setup and
# FF for hold
set interface_groups {
  dmd_in  from {dmd_*} input
  dmd_out to   {dmd_*} output
  fill_in from {fill_*} input
  fill_out to  {fill_*} output
  rsp_out to   {rsp_*} output
}

proc interface_slacks {} {
  set result {}
  foreach {name side patterns direction} $::interface_groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} { utl::error FLW 103 "no $direction ports match $patterns" }
    foreach {check delay scene} {setup max slow hold min fast} {
      set paths [find_timing_paths -$side $ports -path_delay $delay -scenes $scene -sort_by_slack \
        -group_path_count 1]
      if {![llength $paths]} { utl::error FLW 104 "no $check path $side the $name ports" }
      set path [lindex $paths 0]
      set endpoint [get_full_name [$path pin]]
      set start [get_full_name [[[$path path] start_path] pin]]
      dict set result $name $check [list [sta::time_sta_ui [$path slack]] $start $endpoint]
    }
  }
  return $result
}

proc write_interface_slacks {file title} {
  set out [open $file w]
  puts $out $title
  puts $out [format "%-9s %-5s %10s  %s" group check "slack (ps)" "path"]
  dict for {name checks} [interface_slacks] {
    dict for {check figures} $checks {
      lassign $figures slack start endpoint
      puts $out [format "%-9s %-5s %10.1f  %s -> %s" $name $check $slack $start $endpoint]
    }
  }
  close $out
}

# Detailed route; the violation count goes to reports/TAG_violations.txt and is returned. The router's
# DRT-0300 (no preferred access point) after its last pass is returned as "access", since the next round
# routes the nets at the markers again.
proc route_counted {tag end_iteration} {
  set reports $::env(BUILD_DIR)/reports
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1 -droute_end_iter $end_iteration} message]
  set text [utl::teeStringEnd]
  set out [open $reports/${tag}_violations.txt w]
  if {$failed} {
    puts $out "router stopped: $message"
    close $out
    if {[string match *DRT-0300* $message] || [string match {*Preferred access point*} $message]} { return access }
    utl::error FLW 168 "the detailed router stopped: $message"
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
  if {![llength $counts]} { utl::error FLW 163 "the detailed router reported no violation count" }
  set violations [lindex $counts end]
  puts $out "violations $violations"
  close $out
  return $violations
}

proc antennas_checked {tag} {
  set reports $::env(BUILD_DIR)/reports
  set antennas [check_antennas -report_file $reports/${tag}_antennas.txt]
  if {$antennas != 0} { utl::error FLW 165 "$antennas nets break antenna rules, see $reports/${tag}_antennas.txt" }
}

# REPAIR SCOPE
# Only the cones of the moved ports and of the re-budgeted response outputs may change: the combinational
# cells from each input to its first registers and from the last registers to each output, and the nets that
# they drive. Every other net is dont_touch for the repair, and so is every cell that neither lies in a cone
# nor sits on one of its nets, since the resizer stops on a dont_touch load of a net that it buffers. Flops
# and clock gates on those nets stay as they are because DONT_USE bars their masters.
proc freeze_outside_cones {block clock_cells} {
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
  utl::info FLW 120 "repair scope: [dict size $cone] cone cells, [dict size $open_nets] nets, [dict size $open] cells on them"
  return $frozen
}

proc thaw {frozen} {
  foreach object $frozen { $object setDoNotTouch 0 }
}

# Master and place of every instance
proc cell_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# The clock tree, the flops and the clock gates must come out of a repair unchanged.
proc check_sequential_unchanged {block before clock_cells} {
  dict for {name figures} $before {
    set master [lindex $figures 0]
    if {![dict exists $clock_cells $name] && ![regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} $master]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      utl::error FLW 123 "the repair changed $name ($master)"
    }
  }
}

# Cells that the repair left alone are locked, so that only new and resized cells move.
proc legalize_changed {block before} {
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
}

proc cell_kind {master} {
  switch -regexp -- $master {
    {^HB} { return "delay cell" }
    {^BUF} { return buffer }
    {^INV} { return inverter }
    default { return logic }
  }
}

# Cells added, resized or moved since the snapshot, by kind; returns the changed instances
proc report_changed_cells {block before file} {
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
  set out [open $file w]
  puts $out [format "%-22s %6s" change cells]
  foreach key [lsort [dict keys $counts]] { puts $out [format "%-22s %6d" $key [dict get $counts $key]] }
  puts $out [format "%-22s %6d" removed $removed]
  puts $out [format "%-22s %6d of %d standard cells (%.2f%%)" total [llength $changed] $placed \
    [expr {100.0 * [llength $changed] / $placed}]]
  close $out
  utl::info FLW 121 "[llength $changed] cells added, resized or moved, $removed removed"
  return $changed
}

# Nets on new, resized or moved cells lose their wires, so that the next route gives them new ones.
proc clear_changed_wires {changed} {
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
}

# Setup at SS and hold at FF, in ps
proc timing_line {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [format "%-18s setup wns %8.2f tns %10.2f   hold wns %8.2f tns %10.2f" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}
