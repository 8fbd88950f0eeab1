name,figure,value
tiller_lane,bench_node_latency_cycles,134
tiller_lane,cell_area_um2,5679.7
tiller_lane,core_area_um2,11917.5
tiller_lane,die_area_um2,12422.3
tiller_lane,excepted_endpoints,0
tiller_lane,exceptions,1
tiller_lane,hold_slack_ns,0.005379
tiller_lane,period_ns,1.111
tiller_lane,power_mw,33.8439
tiller_lane,setup_slack_ns,0.057089
tiller_lane,synth_cells,33272
tiller_lane,timed_endpoints,34426
tiller_lane,wire_length_um,358356
