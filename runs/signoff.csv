name,figure,value
psptx,bench_port_gbps,102.93
psptx,bench_workload_end_ns,10635.5
psptx,bench_workload_start_ns,4815.5
psptx,cell_area_um2,7147.99
psptx,core_area_um2,115874
psptx,die_area_um2,116028
psptx,excepted_endpoints,154
psptx,exceptions,11
psptx,hold_slack_ns,0.012339
psptx,max_delays_ns,3
psptx,period_ns,1
psptx,power_mw,132.395
psptx,setup_slack_ns,0.116903
psptx,synth_cells,31329
psptx,timed_endpoints,47127
psptx,wire_length_um,597555
psptx_lane,bench_lane_frame_cycles,945
psptx_lane,cell_area_um2,6376.68
psptx_lane,core_area_um2,9727.08
psptx_lane,die_area_um2,9950.79
psptx_lane,excepted_endpoints,1946
psptx_lane,exceptions,10
psptx_lane,hold_slack_ns,0.011012
psptx_lane,max_delays_ns,1
psptx_lane,period_ns,1
psptx_lane,power_mw,9.79948
psptx_lane,setup_slack_ns,0.018884
psptx_lane,synth_cells,31241
psptx_lane,timed_endpoints,39112
psptx_lane,wire_length_um,266733
