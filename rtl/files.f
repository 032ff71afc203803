rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_256x34.sv
rtl/sram_64x64.sv
rtl/bank_table.sv
rtl/footprint_tracker.sv
rtl/pattern_table.sv
rtl/trainer.sv
rtl/burst_unit.sv
rtl/prefetch_buffer.sv
rtl/event_counters.sv
rtl/ahb_regs.sv
rtl/fandango.sv
