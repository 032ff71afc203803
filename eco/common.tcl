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
