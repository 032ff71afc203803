source flow/common.tcl

foreach setting {SE_CORNER SE_ODB SE_SPEF SE_SDC SE_REPORT} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} { utl::error FLW 170 "$setting is not set" }
}
set corner $::env(SE_CORNER)
if {$corner ni {ss ff}} { utl::error FLW 171 "SE_CORNER is $corner, not ss or ff" }
foreach setting {SE_ODB SE_SPEF SE_SDC} {
  if {![file exists $::env($setting)]} { utl::error FLW 172 "$setting $::env($setting) is missing" }
}

# DESIGN AT ONE CORNER
foreach lib $::env([dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]) { read_liberty $lib }
read_db $::env(SE_ODB)
read_spef $::env(SE_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(SE_SDC)
unset_case_analysis [get_ports scan_en]

# Neither mode gives scan_en an input delay, so here it changes at each clock's edge at the clock port, and
# every arrival counts from the tester's edge. The crossings are made false for this session only, so that each
# SE pin is checked against its own clock and not against the crossing bound.
set clocks [all_clocks]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay [get_ports scan_en]
  foreach other $clocks {
    if {$other ne $clock} { set_false_path -from $clock -to $other }
  }
}

# SCAN-ENABLE PINS
set kinds {}
foreach pin [get_pins -hierarchical */SE] {
  set master [[[$pin instance] cell] name]
  if {[regexp {^SDF[HL]} $master]} {
    dict set kinds $pin flop
  } elseif {[string match ICG* $master]} {
    dict set kinds $pin gate
  }
}
set count [dict size $kinds]
if {!$count} { utl::error FLW 173 "$::env(SE_ODB) has no SE pin on a scan flop or a clock gate" }

# PATHS FROM SCAN ENABLE
# The timer frees its path ends at the next search, so their figures are taken at once (ps). The setup search
# keeps unconstrained paths, so that a pin which scan_en reaches but no check times is told apart from a pin it
# does not reach.
set reached {}
set setup {}
foreach end [find_timing_paths -from [get_ports scan_en] -to [dict keys $kinds] -unconstrained -path_delay max \
               -group_path_count $count -endpoint_path_count 1] {
  dict set reached [$end pin] 1
  if {[$end is_unconstrained]} continue
  dict set setup [$end pin] [lmap value [list [$end data_arrival_time] [$end target_clk_delay] [$end margin] \
                                          [$end slack]] { sta::time_sta_ui $value }]
}
set hold {}
foreach end [find_timing_paths -from [get_ports scan_en] -to [dict keys $kinds] -path_delay min \
               -group_path_count $count -endpoint_path_count 1] {
  dict set hold [$end pin] [lmap value [list [$end data_arrival_time] [$end target_clk_delay] [$end margin] \
                                         [$end slack]] { sta::time_sta_ui $value }]
}
if {![dict size $reached]} { utl::error FLW 174 "scan_en reaches none of the $count SE pins with $::env(SE_SDC)" }
if {![dict size $setup] || ![dict size $hold]} {
  utl::error FLW 175 "scan_en reaches [dict size $reached] SE pins, but no setup or hold check times them"
}

# FIGURES PER PIN
set rows {}
set untimed 0
dict for {pin kind} $kinds {
  if {![dict exists $setup $pin] || ![dict exists $hold $pin]} {
    if {[dict exists $reached $pin]} { incr untimed }
    continue
  }
  lassign [dict get $setup $pin] setup_arrival early_clock setup_margin setup_slack
  lassign [dict get $hold $pin] hold_arrival late_clock hold_margin hold_slack
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set before [expr {$setup_arrival - $early_clock + $setup_margin}]
  set after [expr {$late_clock + $hold_margin - $hold_arrival}]
  set row [dict create se_min $early se_max $late clk_min $early_clock clk_max $late_clock setup $setup_margin \
             hold $hold_margin setup_slack $setup_slack hold_slack $hold_slack before $before after $after \
             pin [get_full_name $pin]]
  dict lappend rows $kind $row
  dict lappend rows all $row
}
set unreached [expr {$count - [dict size $reached]}]
if {$unreached} { utl::warn FLW 176 "$unreached of the $count SE pins have no path from scan_en" }
if {$untimed} { utl::warn FLW 177 "$untimed SE pins are reached from scan_en but lack a setup or hold check" }

# SUMMARY
proc extreme {rows column side} {
  set best [lindex $rows 0]
  foreach row $rows {
    set value [dict get $row $column]
    if {$side eq "max" ? $value > [dict get $best $column] : $value < [dict get $best $column]} { set best $row }
  }
  return [list [dict get $best $column] [dict get $best pin]]
}

set out [open $::env(SE_REPORT) w]
puts $out "design $::env(SE_ODB)"
puts $out "parasitics $::env(SE_SPEF)"
puts $out "constraints $::env(SE_SDC), scan_en free, input delay 0 from the edge at each clock port"
puts $out "corner $corner"
set flops [llength [lsearch -all [dict values $kinds] flop]]
puts $out "SE pins read $count ($flops scan flops, [expr {$count - $flops}] clock gates),\
  reached [dict size $reached], timed [llength [dict get $rows all]]"
puts $out ""
set sides {se_min min se_max max clk_min min clk_max max setup max hold max setup_slack min hold_slack min
  before max after max}
puts $out [format "%-5s %5s[string repeat { %11s} [dict size $sides]]" kind timed {*}[dict keys $sides]]
foreach kind {flop gate all} {
  if {![dict exists $rows $kind]} continue
  set line [format "%-5s %5d" $kind [llength [dict get $rows $kind]]]
  dict for {column side} $sides {
    append line [format " %11.1f" [lindex [extreme [dict get $rows $kind] $column $side] 0]]
  }
  puts $out $line
}
puts $out ""

# The bound pairs the extremes of different pins and is the safe figure for the tester. The single-pin figure
# is what the checks see, without the clock uncertainty.
set all [dict get $rows all]
set before_bound [expr {[lindex [extreme $all se_max max] 0] - [lindex [extreme $all clk_min min] 0] \
  + [lindex [extreme $all setup max] 0]}]
set after_bound [expr {[lindex [extreme $all clk_max max] 0] + [lindex [extreme $all hold max] 0] \
  - [lindex [extreme $all se_min min] 0]}]
puts $out [format "stable before a capture edge %7.1f ps bound, %7.1f ps at %s" $before_bound \
  {*}[extreme $all before max]]
puts $out [format "stable after a shift edge    %7.1f ps bound, %7.1f ps at %s" $after_bound \
  {*}[extreme $all after max]]
puts $out [format "worst setup slack %8.1f ps at %s" {*}[extreme $all setup_slack min]]
puts $out [format "worst hold slack  %8.1f ps at %s" {*}[extreme $all hold_slack min]]
close $out

set handle [open $::env(SE_REPORT)]
puts [read $handle]
close $handle
