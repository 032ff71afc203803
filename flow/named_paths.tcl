# NAMED PATHS
# The paths that set the clock, reported by name so that a run record can quote them. Registers that drive a
# net of the top take its name (reserve_address is the burst unit's picked line, candidate_* the lookup result).
proc report_named_paths {file} {
  set paths {
    pattern_lookup {-from {get_pins u_pattern_table.g_way*.u_sram.u_macro/clk} -to {get_pins candidate_*/D}}
    burst_pick_pf_ready {-from {get_ports pf_ready}}
    burst_pick_loop {-to {get_pins reserve_address*/D}}
    reservation {-from {get_pins reserve_address*/CLK} -to {get_pins u_prefetch_buffer.slot_state*/D}}
    hit_way_enable {-from {get_pins u_prefetch_buffer.g_tag*.u_sram.u_macro/clk} -to {get_pins u_prefetch_buffer.g_data*.u_sram.u_macro/ce_in}}
    response_outputs {-to {get_ports rsp_*}}
    demand_inputs {-from {get_ports dmd_*}}
    fill_inputs {-from {get_ports fill_*}}
  }
  set out [open $file w]
  close $out
  foreach {name selector} $paths {
    set arguments {}
    foreach {key query} $selector {
      lappend arguments $key [eval $query]
    }
    sta::redirect_file_append_begin $file
    puts "==== $name"
    if {[catch {report_checks -path_delay max -format full -fields {slew cap fanout} {*}$arguments} message]} {
      puts "not reported: $message"
    }
    sta::redirect_file_end
  }
}
