name,figure,value
trs_tile,bench_cutoff_latency,3
trs_tile,bench_fire_latency,4
trs_tile,bench_reload_cycles,160
trs_tile,bench_reload_words,160
trs_tile,bench_workload_end_ns,29256
trs_tile,bench_workload_start_ns,25971
trs_tile,cell_area_um2,6911.49
trs_tile,core_area_um2,11064.9
trs_tile,die_area_um2,11354.2
trs_tile,excepted_endpoints,0
trs_tile,exceptions,2
trs_tile,hold_slack_ns,0.011637
trs_tile,period_ns,0.666667
trs_tile,power_mw,19.937
trs_tile,setup_slack_ns,0.013453
trs_tile,synth_cells,38913
trs_tile,timed_endpoints,40272
trs_tile,wire_length_um,199876
trs_top,bench_cutoff_latency,3
trs_top,bench_fire_latency,4
trs_top,bench_reload_cycles,160
trs_top,bench_reload_words,160
trs_top,bench_workload_end_ns,29256
trs_top,bench_workload_start_ns,25971
trs_top,cell_area_um2,4655.41
trs_top,core_area_um2,182172
trs_top,die_area_um2,183224
trs_top,excepted_endpoints,380
trs_top,exceptions,14
trs_top,hold_slack_ns,0.00852
trs_top,max_delays_ns,1.6
trs_top,period_ns,0.666667
trs_top,power_mw,239.079
trs_top,reload_words_per_cycle,1
trs_top,setup_slack_ns,0.005134
trs_top,synth_cells,18546
trs_top,timed_endpoints,40287
trs_top,wire_length_um,617394
trs_top_eco,bench_cutoff_latency,3
trs_top_eco,bench_fire_latency,4
trs_top_eco,bench_reload_cycles,160
trs_top_eco,bench_reload_words,160
trs_top_eco,bench_workload_end_ns,29256
trs_top_eco,bench_workload_start_ns,25971
trs_top_eco,cell_area_um2,4656.53
trs_top_eco,core_area_um2,182172
trs_top_eco,die_area_um2,183224
trs_top_eco,excepted_endpoints,380
trs_top_eco,exceptions,14
trs_top_eco,hold_slack_ns,0.00852
trs_top_eco,max_delays_ns,1.6
trs_top_eco,period_ns,0.666667
trs_top_eco,power_mw,239.082
trs_top_eco,reload_words_per_cycle,1
trs_top_eco,setup_slack_ns,0.005132
trs_top_eco,synth_cells,18532
trs_top_eco,timed_endpoints,40291
trs_top_eco,wire_length_um,617679
