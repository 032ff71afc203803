kind = "block"
kit = "asap7"
cells = 48000                  # planned size; the size check allows 1.5 times this

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "shift_core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "shift_fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS, FIRST STEPPING

[[timing.port]]
name = "dmd_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# GOALS

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: die 292.14 x 146.07 um, core 287.82 x 143.91 um at 52% utilization
min = 42630
max = 42716

[[goal]]
figure = "macro_area_um2"      # all 17 macros: 8 x 256x128, 4 x 256x64, 2 x 256x34, 3 x 64x64
min = 15497

[[goal]]
figure = "bench_transfers_per_kilocycle"
min = 1000

[[goal]]
figure = "bench_prefetches_per_kilocycle"
min = 1000

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 4

[[goal]]
figure = "bench_max_data_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_prefetch_latency_cycles"
max = 6
