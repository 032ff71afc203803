set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
}

# A constraint that names nothing only warns in OpenSTA, so any warning while reading stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} { utl::error FLW 1 "$sdc: $message" }
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $text warning]} {
    utl::error FLW 2 "$sdc does not read cleanly: $warning"
  }
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops drop analysis. Values from the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock trunks are routed on M6 and M7 at three times the width (rule CLOCK_TRUNK) and estimated at twice the
  # width, which leaves the estimate on the slow side.
  # The platform's capacitance of the layer is kept.
  set_wire_rc -clock -h_resistance [expr {1.18619e-2 / 2}] -h_capacitance 1.76146e-1 \
    -v_resistance [expr {1.25311e-2 / 2}] -v_capacitance 1.47030e-1
}

# Once the tree is built, the SDC measures the mean clock arrival as it is read, so wires need parasitics first.
proc load_stage {odb} {
  read_libraries
  read_db $odb
  set_parasitics
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { estimate_parasitics -placement }
  read_constraints constraints/func.sdc
  set_dont_use $::env(DONT_USE)
  set_dont_use *_ASAP7_75t_$::env(REPAIR_VT)
}

# The flow leaves scan enable free, so that shift paths get hold repair along with the functional ones.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Before the chains are stitched, the scan inputs of the flops are open and may be left unconstrained.
proc check_constrained {stage {open_scan_inputs 0}} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  set kind ""
  set problems 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> kind]} {
      if {![string match "*unconstrained endpoints*" $kind]} { incr problems }
    } elseif {[string match "*unconstrained endpoints*" $kind] && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {!($open_scan_inputs && [string match */SI $pin])} { incr problems }
    }
  }
  if {$problems} { utl::error FLW 3 "$stage: $problems unconstrained endpoints or clock problems, listed above" }
}

proc set_routing {} {
  set signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $signal -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $signal 0.25
}

proc restore_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Share of each threshold flavour among the logic cells, without taps and fill. Stops the stage when SLVT
# passes its cap.
proc report_vt_mix {file} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set out [open $file w]
  foreach {flavour name} {SL SLVT L LVT R RVT} {
    puts $out [format "%-5s %7d %6.2f%%" $name [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
  }
  puts $out [format "%-5s %7d" total $total]
  close $out
  set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
  if {$share > $::env(SLVT_MAX_PCT)} { utl::error FLW 4 [format "SLVT is %.1f%% of the cells" $share] }
}

# Outline, cells and pins as plain boxes for the layout picture
proc write_boxes {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "die [[$block getDieArea] ll] [[$block getDieArea] ur]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set kind [expr {[$master isBlock] ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$bterm getSigType] eq "SIGNAL"} { puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
    }
  }
  close $out
}

# Clock arrival at each register and SRAM clock pin, midway between early and late as the SDC measures it, with
# the spread over all of them at each corner
proc report_clock_arrivals {file} {
  set out [open $file w]
  puts $out [format "%-11s %-5s %6s %8s %8s %8s %8s %8s" clock corner pins min mean max spread macros]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    set macros {}
    dict for {pin corners} $pins {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
        if {[$master isBlock]} { dict lappend macros $corner [expr {$time * 1e12}] }
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set range [expr {[dict exists $macros $corner] ? [format "%.1f-%.1f" \
        [tcl::mathfunc::min {*}[dict get $macros $corner]] [tcl::mathfunc::max {*}[dict get $macros $corner]]] : "-"}]
      puts $out [format "%-11s %-5s %6d %8.1f %8.1f %8.1f %8.1f %s" $clock $corner [llength $values] [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] $range]
    }
  }
  close $out
}
