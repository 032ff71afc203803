set_thread_count $::env(NUM_THREADS)
read_db $::env(VIEW_ODB)

# The platform's rules hold one corner, so the slow and fast views share this extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file delete [[ord::get_db_block] getName].totCap
write_spef $::env(VIEW_SPEF)

if {![file exists $::env(VIEW_SPEF)] || [file size $::env(VIEW_SPEF)] == 0} {
  utl::error FLW 60 "$::env(VIEW_SPEF) is empty"
}
