name,figure,value
tiller_lane,bench_node_latency_cycles,134
tiller_lane,cell_area_um2,5662.52
tiller_lane,core_area_um2,11917.5
tiller_lane,die_area_um2,12422.3
tiller_lane,excepted_endpoints,0
tiller_lane,exceptions,1
tiller_lane,hold_slack_ns,0.006726
tiller_lane,period_ns,1.111
tiller_lane,power_mw,33.7541
tiller_lane,setup_slack_ns,0.042379
tiller_lane,synth_cells,33272
tiller_lane,timed_endpoints,34426
tiller_lane,wire_length_um,354158
tiller_lane_keyed,bench_node_latency_cycles,134
tiller_lane_keyed,cell_area_um2,6138.37
tiller_lane_keyed,core_area_um2,11917.5
tiller_lane_keyed,die_area_um2,12422.3
tiller_lane_keyed,excepted_endpoints,0
tiller_lane_keyed,exceptions,1
tiller_lane_keyed,hold_slack_ns,0.005611
tiller_lane_keyed,period_ns,1.111
tiller_lane_keyed,power_mw,34.5544
tiller_lane_keyed,setup_slack_ns,0.036422
tiller_lane_keyed,synth_cells,34958
tiller_lane_keyed,timed_endpoints,37402
tiller_lane_keyed,wire_length_um,415380
tiller_top,bench_block_bytes,147456
tiller_top,bench_compressions,2340
tiller_top,bench_engines,12
tiller_top,bench_workload_cycles,12909
tiller_top,block_gbytes_per_s,10.2805
tiller_top,cell_area_um2,6418.19
tiller_top,core_area_um2,96328.2
tiller_top,die_area_um2,99053.8
tiller_top,engine_occupancy,0.981873
tiller_top,excepted_endpoints,84
tiller_top,exceptions,13
tiller_top,hold_slack_ns,0.00604
tiller_top,max_delays_ns,1
tiller_top,period_ns,1.111
tiller_top,power_mw,193.812
tiller_top,setup_slack_ns,0.042033
tiller_top,synth_cells,32587
tiller_top,timed_endpoints,38481
tiller_top,wire_length_um,1.14811e+06
tiller_top_keyed,bench_block_bytes,147456
tiller_top_keyed,bench_compressions,2340
tiller_top_keyed,bench_engines,12
tiller_top_keyed,bench_workload_cycles,12907
tiller_top_keyed,block_gbytes_per_s,10.282
tiller_top_keyed,cell_area_um2,6574.43
tiller_top_keyed,core_area_um2,96328.2
tiller_top_keyed,die_area_um2,99053.8
tiller_top_keyed,engine_occupancy,0.982025
tiller_top_keyed,excepted_endpoints,80
tiller_top_keyed,exceptions,13
tiller_top_keyed,hold_slack_ns,0.006898
tiller_top_keyed,max_delays_ns,1
tiller_top_keyed,period_ns,1.111
tiller_top_keyed,power_mw,197.555
tiller_top_keyed,setup_slack_ns,0.04531
tiller_top_keyed,synth_cells,33428
tiller_top_keyed,timed_endpoints,41137
tiller_top_keyed,wire_length_um,1.18065e+06
tiller_top_keyed_1_1,bench_block_bytes,147456
tiller_top_keyed_1_1,bench_compressions,2340
tiller_top_keyed_1_1,bench_engines,12
tiller_top_keyed_1_1,bench_workload_cycles,12908
tiller_top_keyed_1_1,block_gbytes_per_s,10.2813
tiller_top_keyed_1_1,cell_area_um2,7043.1
tiller_top_keyed_1_1,core_area_um2,96328.2
tiller_top_keyed_1_1,die_area_um2,99053.8
tiller_top_keyed_1_1,engine_occupancy,0.981949
tiller_top_keyed_1_1,excepted_endpoints,84
tiller_top_keyed_1_1,exceptions,13
tiller_top_keyed_1_1,hold_slack_ns,0.005964
tiller_top_keyed_1_1,max_delays_ns,1
tiller_top_keyed_1_1,period_ns,1.111
tiller_top_keyed_1_1,power_mw,197.967
tiller_top_keyed_1_1,setup_slack_ns,0.039043
tiller_top_keyed_1_1,synth_cells,35142
tiller_top_keyed_1_1,timed_endpoints,42972
tiller_top_keyed_1_1,wire_length_um,1.2477e+06
