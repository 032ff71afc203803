source eco/common.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

proc main {} {
  set odb [setting PORT_ODB]
  set sdc [setting PORT_SDC]
  foreach file [list $odb $sdc] {
    if {![file exists $file]} { error "$file is missing" }
  }
  read_libraries
  read_db $odb
  set_parasitics
  set block [ord::get_db_block]

  # PARASITICS
  # Timing without wires would read far too well, so an unrouted net stops the report.
  set unrouted [unwired_nets $block]
  if {[llength $unrouted]} {
    error "[llength $unrouted] signal nets of $odb have no wires, such as [[lindex $unrouted 0] getName]"
  }
  if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
    set spef $::env(PORT_SPEF)
    if {![file exists $spef]} { error "$spef is missing" }
  } else {
    set spef [setting PORT_SPEF_OUT]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    file delete [$block getName].totCap
    write_spef $spef
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  read_constraints $sdc

  # A fault raises the demand inputs' budget, so that the check must fail.
  set extra [setting PORT_FAULT_PS 0]
  if {$extra != 0} {
    set core [at_mean_arrival core_clk]
    set_input_delay {*}$core -max [expr {610 + $extra}] [get_ports -filter "direction == input" dmd_*]
    puts "fault injected: dmd_ input budget raised by $extra ps"
  }

  # REPORT
  set report [setting PORT_REPORT]
  write_interface_slacks $report "[setting PORT_TITLE $odb]; SDC $sdc; parasitics $spef"
  set handle [open $report]
  puts [read $handle]
  close $handle

  # CHECK
  set group [setting PORT_CHECK none]
  if {$group eq "none"} return
  set slacks [interface_slacks]
  if {![dict exists $slacks $group]} { error "no interface group $group" }
  lassign [dict get $slacks $group setup] slack start endpoint
  set line [format "worst setup slack of the %s paths %.1f ps at SS, extracted, from %s to %s" \
    $group $slack $start $endpoint]
  if {$slack < 0} { error $line }
  puts "PASS $line"
}

if {[catch {main} message]} {
  puts "PORT TIMING FAIL: $message"
  exit 1
}
puts "PORT TIMING PASS"
