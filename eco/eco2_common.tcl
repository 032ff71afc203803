# SCOPE OF THE PATCH
# The logic step lists the new flops with their clocks, the new gates and the rewired pins (flop D, clock gate
# ENA). Returns a dict of flops and clocks, a list of gates and a list of {instance pin}.
proc read_scope {file} {
  set flops [dict create]
  set cells {}
  set endpoints {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      flop { dict set flops [lindex $words 1] [lindex $words 2] }
      cell { lappend cells [lindex $words 1] }
      endpoint { lappend endpoints [lrange $words 1 2] }
    }
  }
  close $in
  return [list $flops $cells $endpoints]
}

proc inst_pin {block name pin} {
  if {[$block findInst $name] eq "NULL"} { utl::error FLW 176 "$name is not in the database" }
  set found [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "name == $pin"]
  if {[llength $found] != 1} { utl::error FLW 181 "no single pin $pin on $name" }
  return $found
}

# Worst setup at SS and hold at FF of the paths to or from the objects, in ps
proc worst_slacks {side objects} {
  if {![llength $objects]} { return {n/a n/a} }
  set figures {}
  foreach {delay scene} {max slow min fast} {
    set paths [find_timing_paths $side $objects -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
    lappend figures [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
  }
  return $figures
}

# The changed cones: paths into the rewired pins and into the new flops' D and scan inputs, and paths out of
# the new flops. Objects missing from the database (the new flops on the base) read n/a. Scan inputs are timed
# only where scan_en is left free.
proc cone_rows {block flops endpoints} {
  set rewired {}
  foreach endpoint $endpoints {
    if {[$block findInst [lindex $endpoint 0]] ne "NULL"} { lappend rewired [inst_pin $block {*}$endpoint] }
  }
  set data {}
  set scan {}
  set starts {}
  dict for {name clock} $flops {
    if {[$block findInst $name] eq "NULL"} continue
    lappend data [inst_pin $block $name D]
    lappend scan [inst_pin $block $name SI]
    lappend starts [get_cells $name]
  }
  set rows {}
  foreach {label side objects} [list "rewired pins" -to $rewired "new flops, D" -to $data \
                                  "new flops, SI" -to $scan "from new flops" -from $starts] {
    lappend rows [list $label [llength $objects] {*}[worst_slacks $side $objects]]
  }
  return $rows
}

proc write_cone_rows {out title rows} {
  puts $out $title
  puts $out [format "  %-16s %5s %12s %12s" paths pins "setup (ps)" "hold (ps)"]
  foreach row $rows { puts $out [format "  %-16s %5s %12s %12s" {*}$row] }
}

# The clock leaves that took new flops must keep their sink limit, and a narrow leaf its span.
proc check_leaf_rules {block names} {
  set span [expr {$::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
  foreach name $names {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL"} { utl::error FLW 177 "$name has no clock" }
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkleaf_* [$driver getName]]} { utl::error FLW 178 "$name is clocked by [$driver getName], not a leaf buffer" }
    set sinks 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
    if {$sinks > $::env(CTS_LEAF_SINKS)} { utl::error FLW 179 "[$driver getName] drives $sinks sinks" }
    set box [$net getTermBBox]
    if {[[$driver getMaster] getName] eq $::env(CTS_LEAF_BUFFER) && max([$box dx], [$box dy]) > $span} {
      utl::error FLW 180 "[$driver getName] spans [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}] um"
    }
  }
}
