name,figure,value
lane,bench_cm_latency_cycles,5
lane,bench_cycles,17744
lane,cell_area_um2,3686.12
lane,core_area_um2,7024.05
lane,die_area_um2,7790.14
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.008634
lane,period_ns,0.7407
lane,setup_slack_ns,0.058673
lane,synth_cells,21083
lane,timed_endpoints,17568
lane,wire_length_um,140786
mac,bench_cm_latency_cycles,5
mac,bench_cycles,17744
mac,cell_area_um2,7762.95
mac,core_area_um2,23750.8
mac,die_area_um2,25690.4
mac,excepted_endpoints,0
mac,exceptions,2
mac,hold_slack_ns,0.008827
mac,period_ns,0.7407
mac,setup_slack_ns,0.031847
mac,synth_cells,47685
mac,timed_endpoints,28266
mac,wire_length_um,517043
slice,bench_cm_latency_cycles,5
slice,bench_cycles,17744
slice,cell_area_um2,10329.5
slice,core_area_um2,124478
slice,die_area_um2,127735
slice,excepted_endpoints,348
slice,exceptions,14
slice,hold_slack_ns,0.008865
slice,max_delays_ns,11.4073
slice,period_ns,0.7407
slice,setup_slack_ns,0.02761
slice,synth_cells,41574
slice,timed_endpoints,52354
slice,wire_length_um,1.0845e+06
