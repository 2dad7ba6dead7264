name,figure,value
lane,bench_cm_latency_cycles,5
lane,bench_cycles,18771
lane,bench_io_fold_wait_cycles,4
lane,bench_keystream_per_kcycle,956
lane,bench_workload_window_end_ns,13370
lane,bench_workload_window_start_ns,7450
lane,cell_area_um2,3651.84
lane,core_area_um2,7024.05
lane,die_area_um2,7790.14
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.010341
lane,period_ns,0.7407
lane,power_mw,23.6175
lane,setup_slack_ns,0.049216
lane,synth_cells,20451
lane,timed_endpoints,17848
lane,wire_length_um,146178
mac,bench_cm_latency_cycles,5
mac,bench_cycles,18771
mac,bench_io_fold_wait_cycles,4
mac,bench_keystream_per_kcycle,956
mac,bench_workload_window_end_ns,13370
mac,bench_workload_window_start_ns,7450
mac,cell_area_um2,7770.22
mac,core_area_um2,24249.6
mac,die_area_um2,26203.9
mac,excepted_endpoints,0
mac,exceptions,2
mac,hold_slack_ns,0.009432
mac,period_ns,0.7407
mac,power_mw,30.9462
mac,setup_slack_ns,0.016537
mac,synth_cells,44196
mac,timed_endpoints,32132
mac,wire_length_um,506168
mac_b,bench_cm_latency_cycles,5
mac_b,bench_cycles,19014
mac_b,bench_io_fold_conflict_cycles,0
mac_b,bench_io_fold_wait_cycles,0
mac_b,bench_keystream_per_kcycle,995
mac_b,bench_workload_window_end_ns,13440
mac_b,bench_workload_window_start_ns,7520
mac_b,cell_area_um2,11317.1
mac_b,core_area_um2,24249.6
mac_b,die_area_um2,26203.9
mac_b,excepted_endpoints,0
mac_b,exceptions,2
mac_b,hold_slack_ns,0.009037
mac_b,period_ns,0.7407
mac_b,power_mw,30.7428
mac_b,setup_slack_ns,0.010971
mac_b,synth_cells,71034
mac_b,timed_endpoints,37004
mac_b,wire_length_um,622332
slice,bench_cm_latency_cycles,5
slice,bench_cycles,18771
slice,bench_io_fold_wait_cycles,4
slice,bench_keystream_per_kcycle,956
slice,bench_workload_window_end_ns,13370
slice,bench_workload_window_start_ns,7450
slice,cell_area_um2,10598.5
slice,core_area_um2,124478
slice,die_area_um2,127735
slice,excepted_endpoints,348
slice,exceptions,14
slice,hold_slack_ns,0.010098
slice,max_delays_ns,11.4073
slice,period_ns,0.7407
slice,power_mw,169.088
slice,setup_slack_ns,0.022545
slice,synth_cells,35160
slice,timed_endpoints,55120
slice,wire_length_um,1.08039e+06
slice_b,bench_cm_latency_cycles,5
slice_b,bench_cycles,19014
slice_b,bench_io_fold_conflict_cycles,0
slice_b,bench_io_fold_wait_cycles,0
slice_b,bench_keystream_per_kcycle,995
slice_b,bench_workload_window_end_ns,13440
slice_b,bench_workload_window_start_ns,7520
slice_b,cell_area_um2,10127.2
slice_b,core_area_um2,124478
slice_b,die_area_um2,127735
slice_b,excepted_endpoints,348
slice_b,exceptions,14
slice_b,hold_slack_ns,0.008512
slice_b,max_delays_ns,11.4073
slice_b,period_ns,0.7407
slice_b,power_mw,168.509
slice_b,setup_slack_ns,0.013461
slice_b,synth_cells,34492
slice_b,timed_endpoints,55120
slice_b,wire_length_um,1.0786e+06
