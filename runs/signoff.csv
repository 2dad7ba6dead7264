name,figure,value
lane,bench_cm_latency_cycles,5
lane,bench_cycles,18771
lane,bench_io_fold_wait_cycles,4
lane,bench_keystream_per_kcycle,956
lane,bench_workload_window_end_ns,13370
lane,bench_workload_window_start_ns,7450
lane,cell_area_um2,3818.08
lane,core_area_um2,7024.05
lane,die_area_um2,7790.14
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.007725
lane,period_ns,0.7407
lane,power_mw,25.7041
lane,setup_slack_ns,0.04634
lane,synth_cells,20451
lane,timed_endpoints,17588
lane,wire_length_um,142989
mac,bench_cm_latency_cycles,5
mac,bench_cycles,18771
mac,bench_io_fold_wait_cycles,4
mac,bench_keystream_per_kcycle,956
mac,bench_workload_window_end_ns,13370
mac,bench_workload_window_start_ns,7450
mac,cell_area_um2,7770
mac,core_area_um2,24249.6
mac,die_area_um2,26203.9
mac,excepted_endpoints,0
mac,exceptions,2
mac,hold_slack_ns,0.008668
mac,period_ns,0.7407
mac,power_mw,33.6341
mac,setup_slack_ns,0.022355
mac,synth_cells,43283
mac,timed_endpoints,29994
mac,wire_length_um,510905
mac_b,bench_cm_latency_cycles,5
mac_b,bench_cycles,19014
mac_b,bench_io_fold_conflict_cycles,0
mac_b,bench_io_fold_wait_cycles,0
mac_b,bench_keystream_per_kcycle,995
mac_b,bench_workload_window_end_ns,13440
mac_b,bench_workload_window_start_ns,7520
mac_b,cell_area_um2,11010.5
mac_b,core_area_um2,24249.6
mac_b,die_area_um2,26203.9
mac_b,excepted_endpoints,0
mac_b,exceptions,2
mac_b,hold_slack_ns,0.008514
mac_b,period_ns,0.7407
mac_b,power_mw,32.5072
mac_b,setup_slack_ns,0.02927
mac_b,synth_cells,67675
mac_b,timed_endpoints,34866
mac_b,wire_length_um,640579
slice,bench_cm_latency_cycles,5
slice,bench_cycles,18771
slice,bench_io_fold_wait_cycles,4
slice,bench_keystream_per_kcycle,956
slice,bench_workload_window_end_ns,13370
slice,bench_workload_window_start_ns,7450
slice,cell_area_um2,10731.9
slice,core_area_um2,124478
slice,die_area_um2,127735
slice,excepted_endpoints,348
slice,exceptions,14
slice,hold_slack_ns,0.008312
slice,max_delays_ns,11.4073
slice,period_ns,0.7407
slice,power_mw,182.241
slice,setup_slack_ns,0.012752
slice,synth_cells,34754
slice,timed_endpoints,55032
slice,wire_length_um,1.07159e+06
slice_b,bench_cm_latency_cycles,5
slice_b,bench_cycles,19014
slice_b,bench_io_fold_conflict_cycles,0
slice_b,bench_io_fold_wait_cycles,0
slice_b,bench_keystream_per_kcycle,995
slice_b,bench_workload_window_end_ns,13440
slice_b,bench_workload_window_start_ns,7520
slice_b,cell_area_um2,10932.4
slice_b,core_area_um2,124478
slice_b,die_area_um2,127735
slice_b,excepted_endpoints,348
slice_b,exceptions,14
slice_b,hold_slack_ns,0.009495
slice_b,max_delays_ns,11.4073
slice_b,period_ns,0.7407
slice_b,power_mw,184.237
slice_b,setup_slack_ns,0.030041
slice_b,synth_cells,34066
slice_b,timed_endpoints,55032
slice_b,wire_length_um,1.09714e+06
