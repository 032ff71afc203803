set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(VIEW_CORNER)
set logs $::env(VIEW_OUT)/logs

# ONE CORNER
# Only this corner's libraries are loaded. With both corners in one session the fast view was given the slow
# clock-to-output, which hides hold misses at the next level.
set libraries [dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]
foreach lib $::env($libraries) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set block [[ord::get_db_block] getName]

# VIEW CONSTRAINTS
# write_timing_model adds the delay of an input's driving cell to every arc from that input, the clock ports
# included, so the view is written from the functional constraints without set_driving_cell. A constraint file
# may source another one (the second stepping's sources the first's), so project files are inlined first. The
# sign-off's port-budget script is left as a source.
proc inline_constraints {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && ![string match /opt/signoff/* $sourced]} {
      lappend kept "# $line" {*}[inline_constraints $sourced]
    } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept "# dropped for the view: $line"
    } else {
      lappend kept $line
    }
  }
  return $kept
}
set kept [inline_constraints $::env(VIEW_SDC)]
set view_sdc $logs/view_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
set commands [lsearch -all -inline -not -regexp $kept {^\s*#}]
if {[regexp {set_driving_cell|set_drive\s|set_input_transition} [join $commands "\n"] found]} {
  utl::error FLW 64 "$::env(VIEW_SDC) sets the input drive in a form the view can't drop ($found)"
}
set dropped [llength [lsearch -all $kept "# dropped for the view: *"]]
utl::info FLW 65 "view constraints: $::env(VIEW_SDC) without $dropped set_driving_cell lines"

# Any driving cell that still comes in by another route stops the view.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} { error "set_driving_cell reached the view constraints" }

# Port budgets count from the measured clock arrival once the tree is built, which also propagates the clocks. A
# constraint that names nothing only warns in OpenSTA, so any warning while reading stops the view.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $view_sdc} message]
set text [utl::teeStringEnd]
if {$failed} { utl::error FLW 62 "$view_sdc: $message" }
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $text warning]} {
  utl::error FLW 63 "$view_sdc does not read cleanly: $warning"
}
set_propagated_clock [all_clocks]

# The model serves both modes, so scan enable is free as in the flow and the scan ports keep their arcs.
unset_case_analysis [get_ports scan_en]

# MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set lib $::env(VIEW_OUT)/${block}_$corner.lib
write_timing_model -library_name ${block}_$corner -cell_name $block $lib
if {![file exists $lib] || [file size $lib] == 0} { utl::error FLW 66 "$lib is empty" }

# SUPPLY PINS
# write_timing_model gives the supply ports as plain inputs. They are rewritten as pg_pin groups with a voltage
# map, as in the kit's cell libraries, so that the model agrees with the abstract's VDD and VSS.
set handle [open $lib]
set text [read $handle]
close $handle
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text line voltage]} { utl::error FLW 70 "$lib has no nom_voltage" }
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append maps "  voltage_map ($name, $level);\n"
  set group "pg_pin(\"$name\") {\n      pg_type : $kind;\n      voltage_name : \"$name\";\n    }"
  if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $group text] != 1} {
    utl::error FLW 71 "$lib has no single pin $name to make a supply pin"
  }
}
set text [string map [list $line "$line$maps"] $text]
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
