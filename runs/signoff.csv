name,figure,value
fandango,bench_cycles,6911
fandango,bench_data_latency_cycles,5
fandango,bench_hit_latency_cycles,4
fandango,bench_prefetch_latency_cycles,6
fandango,bench_prefetches_per_kilocycle,1000
fandango,bench_transfers_per_kilocycle,1000
fandango,cell_area_um2,7863.21
fandango,core_area_um2,41420.2
fandango,die_area_um2,42672.9
fandango,excepted_endpoints,290
fandango,exceptions,13
fandango,hold_slack_ns,0.007352
fandango,max_delays_ns,1
fandango,period_ns,1.111
fandango,power_mw,100.781
fandango,setup_slack_ns,0.004695
fandango,synth_cells,46339
fandango,timed_endpoints,38950
fandango,wire_length_um,598447
fandango_eco,bench_cycles,6911
fandango_eco,bench_data_latency_cycles,5
fandango_eco,bench_hit_latency_cycles,4
fandango_eco,bench_prefetch_latency_cycles,6
fandango_eco,bench_prefetches_per_kilocycle,1000
fandango_eco,bench_transfers_per_kilocycle,1000
fandango_eco,cell_area_um2,7878.42
fandango_eco,changed_cell_share,0.00454432
fandango_eco,core_area_um2,41420.2
fandango_eco,die_area_um2,42672.9
fandango_eco,excepted_endpoints,290
fandango_eco,exceptions,13
fandango_eco,hold_slack_ns,0.007354
fandango_eco,max_delays_ns,1
fandango_eco,nets_rerouted_bound,31845
fandango_eco,period_ns,1.111
fandango_eco,power_mw,100.84
fandango_eco,setup_slack_ns,0.01833
fandango_eco,synth_cells,46339
fandango_eco,timed_endpoints,38950
fandango_eco,wire_length_um,610715
fandango_eco2,bench_cycles,6911
fandango_eco2,bench_data_latency_cycles,5
fandango_eco2,bench_hit_latency_cycles,4
fandango_eco2,bench_prefetch_latency_cycles,6
fandango_eco2,bench_prefetches_per_kilocycle,1000
fandango_eco2,bench_transfers_per_kilocycle,1000
fandango_eco2,cell_area_um2,7880.81
fandango_eco2,changed_cell_share,0.00181018
fandango_eco2,core_area_um2,41420.2
fandango_eco2,die_area_um2,42672.9
fandango_eco2,excepted_endpoints,294
fandango_eco2,exceptions,13
fandango_eco2,hold_slack_ns,0.007526
fandango_eco2,max_delays_ns,1
fandango_eco2,nets_rerouted_bound,31205
fandango_eco2,period_ns,1.111
fandango_eco2,power_mw,100.851
fandango_eco2,setup_slack_ns,0.015634
fandango_eco2,synth_cells,46492
fandango_eco2,timed_endpoints,38966
fandango_eco2,wire_length_um,610954
