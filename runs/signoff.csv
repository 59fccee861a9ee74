name,figure,value
qsf_slice,bench_bisnp_per_kcycle,97.5
qsf_slice,bench_idle_end_ns,9051.4
qsf_slice,bench_idle_start_ns,7385.4
qsf_slice,bench_load_end_ns,6398.3
qsf_slice,bench_load_start_ns,2399.9
qsf_slice,bench_req_to_mem_cycles,10
qsf_slice,bench_tracker_entries,48
qsf_slice,cell_area_um2,8842.51
qsf_slice,core_area_um2,26075.4
qsf_slice,die_area_um2,29725.8
qsf_slice,excepted_endpoints,0
qsf_slice,exceptions,2
qsf_slice,hold_slack_ns,0.009616
qsf_slice,period_ns,0.833
qsf_slice,power_mw,89.7227
qsf_slice,setup_slack_ns,0.035529
qsf_slice,synth_cells,53857
qsf_slice,timed_endpoints,41174
qsf_slice,wire_length_um,630257
qsf_slice_1300,bench_bisnp_per_kcycle,97.5
qsf_slice_1300,bench_idle_end_ns,8412.9
qsf_slice_1300,bench_idle_start_ns,6874.9
qsf_slice_1300,bench_load_end_ns,5906.7
qsf_slice_1300,bench_load_start_ns,2215.5
qsf_slice_1300,bench_req_to_mem_cycles,10
qsf_slice_1300,bench_tracker_entries,48
qsf_slice_1300,cell_area_um2,9572.83
qsf_slice_1300,core_area_um2,27368.2
qsf_slice_1300,die_area_um2,31018.6
qsf_slice_1300,excepted_endpoints,0
qsf_slice_1300,exceptions,2
qsf_slice_1300,hold_slack_ns,0.012112
qsf_slice_1300,period_ns,0.769
qsf_slice_1300,power_mw,96.6386
qsf_slice_1300,setup_slack_ns,0.020029
qsf_slice_1300,synth_cells,57124
qsf_slice_1300,timed_endpoints,44134
qsf_slice_1300,wire_length_um,648456
qsf_slice_eco,bench_bisnp_per_kcycle,97.5
qsf_slice_eco,bench_idle_end_ns,9113
qsf_slice_eco,bench_idle_start_ns,7447
qsf_slice_eco,bench_load_end_ns,6398.3
qsf_slice_eco,bench_load_start_ns,2399.9
qsf_slice_eco,bench_req_to_mem_cycles,10
qsf_slice_eco,bench_tracker_entries,48
qsf_slice_eco,cell_area_um2,9876.75
qsf_slice_eco,core_area_um2,26075.4
qsf_slice_eco,die_area_um2,29725.8
qsf_slice_eco,excepted_endpoints,0
qsf_slice_eco,exceptions,2
qsf_slice_eco,hold_slack_ns,0.009688
qsf_slice_eco,period_ns,0.833
qsf_slice_eco,power_mw,90.6898
qsf_slice_eco,setup_slack_ns,0.024485
qsf_slice_eco,synth_cells,61493
qsf_slice_eco,timed_endpoints,42678
qsf_slice_eco,wire_length_um,702299
qsf_slice_eco,workload_rate_against_release_1_0,1
qsf_top,bench_bisnp_per_kcycle,97.5
qsf_top,bench_idle_end_ns,9051.4
qsf_top,bench_idle_start_ns,7385.4
qsf_top,bench_load_end_ns,6398.3
qsf_top,bench_load_start_ns,2399.9
qsf_top,bench_req_to_mem_cycles,10
qsf_top,bench_tracker_entries,48
qsf_top,bisnp_round_trip_use,0.975
qsf_top,cell_area_um2,5086.98
qsf_top,core_area_um2,151966
qsf_top,die_area_um2,151966
qsf_top,excepted_endpoints,4
qsf_top,exceptions,6
qsf_top,hold_slack_ns,0.009765
qsf_top,max_delays_ns,0.833
qsf_top,period_ns,0.833
qsf_top,power_mw,369.949
qsf_top,setup_slack_ns,0.04318
qsf_top,synth_cells,25443
qsf_top,timed_endpoints,30632
qsf_top,wire_length_um,350489
qsf_top_1300,bench_bisnp_per_kcycle,97.5
qsf_top_1300,bench_idle_end_ns,8412.9
qsf_top_1300,bench_idle_start_ns,6874.9
qsf_top_1300,bench_load_end_ns,5906.7
qsf_top_1300,bench_load_start_ns,2215.5
qsf_top_1300,bench_req_to_mem_cycles,10
qsf_top_1300,bench_tracker_entries,48
qsf_top_1300,bisnp_round_trip_use,0.975
qsf_top_1300,cell_area_um2,5294.23
qsf_top_1300,core_area_um2,157577
qsf_top_1300,die_area_um2,157577
qsf_top_1300,excepted_endpoints,4
qsf_top_1300,exceptions,6
qsf_top_1300,hold_slack_ns,0.01332
qsf_top_1300,max_delays_ns,0.769
qsf_top_1300,period_ns,0.769
qsf_top_1300,power_mw,398.956
qsf_top_1300,setup_slack_ns,0.024597
qsf_top_1300,synth_cells,25451
qsf_top_1300,timed_endpoints,30604
qsf_top_1300,wire_length_um,357968
qsf_top_eco,bench_bisnp_per_kcycle,97.5
qsf_top_eco,bench_idle_end_ns,9113
qsf_top_eco,bench_idle_start_ns,7447
qsf_top_eco,bench_load_end_ns,6398.3
qsf_top_eco,bench_load_start_ns,2399.9
qsf_top_eco,bench_req_to_mem_cycles,10
qsf_top_eco,bench_tracker_entries,48
qsf_top_eco,bisnp_round_trip_use,0.975
qsf_top_eco,cell_area_um2,5086.98
qsf_top_eco,core_area_um2,151966
qsf_top_eco,die_area_um2,151966
qsf_top_eco,excepted_endpoints,4
qsf_top_eco,exceptions,6
qsf_top_eco,hold_slack_ns,0.009765
qsf_top_eco,max_delays_ns,0.833
qsf_top_eco,period_ns,0.833
qsf_top_eco,power_mw,373.822
qsf_top_eco,setup_slack_ns,0.04318
qsf_top_eco,synth_cells,25443
qsf_top_eco,timed_endpoints,30632
qsf_top_eco,wire_length_um,350489
qsf_top_eco,workload_rate_against_release_1_0,1
