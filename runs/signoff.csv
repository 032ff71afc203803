name,figure,value
fandango,bench_cycles,6911
fandango,bench_data_latency_cycles,5
fandango,bench_hit_latency_cycles,4
fandango,bench_prefetch_latency_cycles,6
fandango,bench_prefetches_per_kilocycle,1000
fandango,bench_transfers_per_kilocycle,1000
fandango,cell_area_um2,7867.76
fandango,core_area_um2,41420.2
fandango,die_area_um2,42672.9
fandango,excepted_endpoints,298
fandango,exceptions,15
fandango,hold_slack_ns,0.009033
fandango,max_delays_ns,3
fandango,period_ns,1.111
fandango,power_mw,100.931
fandango,setup_slack_ns,0.0132
fandango,synth_cells,46263
fandango,timed_endpoints,38922
fandango,wire_length_um,607505
fandango_eco,bench_cycles,6911
fandango_eco,bench_data_latency_cycles,5
fandango_eco,bench_hit_latency_cycles,4
fandango_eco,bench_prefetch_latency_cycles,6
fandango_eco,bench_prefetches_per_kilocycle,1000
fandango_eco,bench_transfers_per_kilocycle,1000
fandango_eco,cell_area_um2,7879.08
fandango_eco,changed_cell_share,0.00379449
fandango_eco,core_area_um2,41420.2
fandango_eco,die_area_um2,42672.9
fandango_eco,excepted_endpoints,298
fandango_eco,exceptions,15
fandango_eco,hold_slack_ns,0.008966
fandango_eco,max_delays_ns,3
fandango_eco,nets_rerouted_bound,32621
fandango_eco,period_ns,1.111
fandango_eco,power_mw,100.992
fandango_eco,setup_slack_ns,0.011545
fandango_eco,synth_cells,46263
fandango_eco,timed_endpoints,38922
fandango_eco,wire_length_um,619813
fandango_eco2,bench_cycles,6911
fandango_eco2,bench_data_latency_cycles,5
fandango_eco2,bench_hit_latency_cycles,4
fandango_eco2,bench_prefetch_latency_cycles,6
fandango_eco2,bench_prefetches_per_kilocycle,1000
fandango_eco2,bench_transfers_per_kilocycle,1000
fandango_eco2,cell_area_um2,7882.05
fandango_eco2,changed_cell_share,0.00194116
fandango_eco2,core_area_um2,41420.2
fandango_eco2,die_area_um2,42672.9
fandango_eco2,excepted_endpoints,302
fandango_eco2,exceptions,15
fandango_eco2,hold_slack_ns,0.007693
fandango_eco2,max_delays_ns,3
fandango_eco2,nets_rerouted_bound,31515
fandango_eco2,period_ns,1.111
fandango_eco2,power_mw,101.002
fandango_eco2,setup_slack_ns,0.010451
fandango_eco2,synth_cells,46245
fandango_eco2,timed_endpoints,38938
fandango_eco2,wire_length_um,620235
