name,figure,value
fandango,bench_cycles,6911
fandango,bench_data_latency_cycles,5
fandango,bench_hit_latency_cycles,4
fandango,bench_prefetch_latency_cycles,6
fandango,bench_prefetches_per_kilocycle,1000
fandango,bench_transfers_per_kilocycle,1000
fandango,cell_area_um2,8047.96
fandango,core_area_um2,41420.2
fandango,die_area_um2,42672.9
fandango,excepted_endpoints,298
fandango,exceptions,15
fandango,hold_slack_ns,0.00964
fandango,max_delays_ns,3
fandango,period_ns,1.111
fandango,power_mw,101.41
fandango,setup_slack_ns,0.003985
fandango,synth_cells,46263
fandango,timed_endpoints,38584
fandango,wire_length_um,613152
