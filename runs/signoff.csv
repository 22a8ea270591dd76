name,figure,value
trs_tile,bench_cutoff_latency,3
trs_tile,bench_fire_latency,4
trs_tile,bench_reload_cycles,256
trs_tile,bench_reload_words,256
trs_tile,bench_workload_end_ns,90801
trs_tile,bench_workload_start_ns,87451
trs_tile,cell_area_um2,11108
trs_tile,core_area_um2,17552
trs_tile,die_area_um2,17915.9
trs_tile,excepted_endpoints,0
trs_tile,exceptions,2
trs_tile,hold_slack_ns,0.006551
trs_tile,period_ns,0.666667
trs_tile,power_mw,31.554
trs_tile,setup_slack_ns,0.011433
trs_tile,synth_cells,63490
trs_tile,timed_endpoints,64288
trs_tile,wire_length_um,332525
trs_top,bench_cutoff_latency,3
trs_top,bench_fire_latency,4
trs_top,bench_reload_cycles,256
trs_top,bench_reload_words,256
trs_top,bench_workload_end_ns,90801
trs_top,bench_workload_start_ns,87451
trs_top,cell_area_um2,4898.78
trs_top,core_area_um2,254128
trs_top,die_area_um2,255358
trs_top,excepted_endpoints,380
trs_top,exceptions,14
trs_top,hold_slack_ns,0.009111
trs_top,max_delays_ns,1.26667
trs_top,period_ns,0.666667
trs_top,power_mw,331.807
trs_top,reload_words_per_cycle,1
trs_top,setup_slack_ns,0.003961
trs_top,synth_cells,18637
trs_top,timed_endpoints,41935
trs_top,wire_length_um,663648
