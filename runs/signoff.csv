name,figure,value
fandango,bench_cycles,6911
fandango,bench_data_latency_cycles,5
fandango,bench_hit_latency_cycles,4
fandango,bench_prefetch_latency_cycles,6
fandango,bench_prefetches_per_kilocycle,1000
fandango,bench_transfers_per_kilocycle,1000
fandango,cell_area_um2,8244.44
fandango,core_area_um2,41420.2
fandango,die_area_um2,42672.9
fandango,excepted_endpoints,298
fandango,exceptions,18
fandango,hold_slack_ns,-0.00242
fandango,max_delays_ns,7
fandango,period_ns,1.111
fandango,power_mw,102.568
fandango,setup_slack_ns,-0.561044
fandango,synth_cells,46263
fandango,timed_endpoints,38542
fandango,wire_length_um,618252
