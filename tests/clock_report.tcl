set limits {core_clk {350 80} fabric_clk {350 80}}

proc flow_setting {name} {
  set value [exec make -s --no-print-directory -f flow/config.mk --eval "show: ; @\$(info \$($name)):" show]
  if {[string trim $value] eq ""} { error "flow/config.mk does not set $name" }
  return [string trim $value]
}

proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

# Latest arrival of the rising clock edge at a sink, for each clock that reaches it, in ps
proc sink_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
  }
  $paths finish
  return $found
}

proc main {odb limits} {
  if {![file exists $odb]} { error "$odb is missing" }

  # DESIGN AT SS
  set platform [flow_setting PLATFORM_DIR]
  source $platform/liberty_suppressions.tcl
  foreach lib [flow_setting SLOW_LIBS] { read_liberty $lib }
  read_db $odb
  read_sdc constraints/func.sdc
  # The tree's own figures: the SDC's derates for timing margins are left out.
  unset_timing_derate
  set_propagated_clock [all_clocks]

  # PARASITICS
  set block [ord::get_db_block]
  if {[is_routed $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # The extractor leaves a capacitance summary in the working folder, and the timer reads only SPEF.
    file delete [$block getName].totCap
    file mkdir build/checks
    write_spef build/checks/clock_report.spef
    read_spef build/checks/clock_report.spef
    set parasitics extracted
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "database $odb, corner SS, parasitics $parasitics"

  # SINKS
  # The register files have a write clock as well, which the timer does not count as a register clock pin.
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set instance [$pin instance]
    if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      dict set sinks $pin register
      continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} { dict set sinks [$pins next] macro }
    $pins finish
  }
  set arrivals {}
  dict for {pin kind} $sinks {
    dict for {clock time} [sink_arrivals $pin] {
      dict lappend arrivals $clock [list $time [get_full_name $pin] $kind]
    }
  }

  # LIMITS
  set failures 0
  dict for {clock bounds} $limits {
    lassign $bounds most_latency most_skew
    if {![dict exists $arrivals $clock]} {
      puts "FAIL $clock: reaches no register or SRAM clock pin"
      incr failures
      continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] earliest first
    lassign [lindex $sorted end] latest last
    set skew [expr {$latest - $earliest}]
    set macros [llength [lsearch -all -index 2 $sorted macro]]
    set verdict PASS
    if {$latest > $most_latency || $skew > $most_skew} {
      set verdict FAIL
      incr failures
    }
    puts [format "%s %s: %d sinks (%d SRAM), insertion delay %.1f ps (limit %d) at %s, earliest %.1f ps at %s, skew %.1f ps (limit %d)" \
      $verdict $clock [llength $sorted] $macros $latest $most_latency $last $earliest $first $skew $most_skew]
  }
  if {$failures} { error "$failures of [dict size $limits] clocks over a limit" }
}

set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/fandango/4_cts.odb"}]
if {[catch {main $odb $limits} message]} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}
puts "CLOCK REPORT PASS"
