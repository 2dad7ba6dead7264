name,figure,value
lane,bench_cm_latency_cycles,5
lane,bench_cycles,18771
lane,bench_io_fold_wait_cycles,4
lane,bench_keystream_per_kcycle,956
lane,bench_workload_window_end_ns,13370
lane,bench_workload_window_start_ns,7450
lane,cell_area_um2,3686.12
lane,core_area_um2,7024.05
lane,die_area_um2,7790.14
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.008634
lane,period_ns,0.7407
lane,power_mw,38.0112
lane,setup_slack_ns,0.058673
lane,synth_cells,21083
lane,timed_endpoints,17568
lane,wire_length_um,140786
mac,bench_cm_latency_cycles,5
mac,bench_cycles,18771
mac,bench_io_fold_wait_cycles,4
mac,bench_keystream_per_kcycle,956
mac,bench_workload_window_end_ns,13370
mac,bench_workload_window_start_ns,7450
mac,cell_area_um2,8000.66
mac,core_area_um2,24249.6
mac,die_area_um2,26203.9
mac,excepted_endpoints,0
mac,exceptions,2
mac,hold_slack_ns,0.008622
mac,period_ns,0.7407
mac,power_mw,74.674
mac,setup_slack_ns,0.036522
mac,synth_cells,47653
mac,timed_endpoints,29930
mac,wire_length_um,529251
mac_b,bench_cm_latency_cycles,5
mac_b,bench_cycles,19014
mac_b,bench_io_fold_conflict_cycles,0
mac_b,bench_io_fold_wait_cycles,0
mac_b,bench_keystream_per_kcycle,995
mac_b,bench_workload_window_end_ns,13440
mac_b,bench_workload_window_start_ns,7520
mac_b,cell_area_um2,11524.5
mac_b,core_area_um2,24249.6
mac_b,die_area_um2,26203.9
mac_b,excepted_endpoints,0
mac_b,exceptions,2
mac_b,hold_slack_ns,0.00765
mac_b,period_ns,0.7407
mac_b,power_mw,82.5647
mac_b,setup_slack_ns,0.036723
mac_b,synth_cells,74073
mac_b,timed_endpoints,34798
mac_b,wire_length_um,668725
slice,bench_cm_latency_cycles,5
slice,bench_cycles,18771
slice,bench_io_fold_wait_cycles,4
slice,bench_keystream_per_kcycle,956
slice,bench_workload_window_end_ns,13370
slice,bench_workload_window_start_ns,7450
slice,cell_area_um2,10677.9
slice,core_area_um2,124478
slice,die_area_um2,127735
slice,excepted_endpoints,348
slice,exceptions,14
slice,hold_slack_ns,0.010065
slice,max_delays_ns,11.4073
slice,period_ns,0.7407
slice,power_mw,328.368
slice,setup_slack_ns,0.020821
slice,synth_cells,42980
slice,timed_endpoints,54770
slice,wire_length_um,1.09548e+06
slice_b,bench_cm_latency_cycles,5
slice_b,bench_cycles,19014
slice_b,bench_io_fold_conflict_cycles,0
slice_b,bench_io_fold_wait_cycles,0
slice_b,bench_keystream_per_kcycle,995
slice_b,bench_workload_window_end_ns,13440
slice_b,bench_workload_window_start_ns,7520
slice_b,cell_area_um2,10652.6
slice_b,core_area_um2,124478
slice_b,die_area_um2,127735
slice_b,excepted_endpoints,348
slice_b,exceptions,14
slice_b,hold_slack_ns,0.008355
slice_b,max_delays_ns,11.4073
slice_b,period_ns,0.7407
slice_b,power_mw,337.552
slice_b,setup_slack_ns,0.042804
slice_b,synth_cells,42890
slice_b,timed_endpoints,54770
slice_b,wire_length_um,1.07794e+06
