set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set mode $::env(VIEW_MODE)

# Both corners are loaded as in the flow's final stage, so that the reference register of each port budget is the
# one nearest the mean arrival at both.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(VIEW_ODB)
read_spef -corner slow $::env(VIEW_SPEF)
read_spef -corner fast $::env(VIEW_SPEF)
set block [[ord::get_db_block] getName]

set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(VIEW_SDC)} message]
set text [utl::teeStringEnd]
if {$failed} { utl::error FLW 67 "$::env(VIEW_SDC): $message" }
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $text warning]} {
  utl::error FLW 68 "$::env(VIEW_SDC) does not read cleanly: $warning"
}

set sdc $::env(VIEW_OUT)/${block}_$mode.sdc
write_sdc -no_timestamp $sdc
if {![file exists $sdc] || [file size $sdc] == 0} { utl::error FLW 69 "$sdc is empty" }
