name,figure,value
psptx,bench_port_gbps,102.93
psptx,bench_workload_end_ns,10208
psptx,bench_workload_start_ns,4388
psptx,cell_area_um2,6710.9
psptx,core_area_um2,110680
psptx,die_area_um2,110832
psptx,excepted_endpoints,144
psptx,exceptions,11
psptx,hold_slack_ns,0.00231
psptx,max_delays_ns,3
psptx,period_ns,1
psptx,power_mw,130.891
psptx,setup_slack_ns,0.106076
psptx,synth_cells,31674
psptx,timed_endpoints,46735
psptx,wire_length_um,561028
psptx_lane,bench_lane_frame_cycles,945
psptx_lane,cell_area_um2,6101.6
psptx_lane,core_area_um2,9568.91
psptx_lane,die_area_um2,9790.3
psptx_lane,excepted_endpoints,1946
psptx_lane,exceptions,10
psptx_lane,hold_slack_ns,0.006266
psptx_lane,max_delays_ns,1
psptx_lane,period_ns,1
psptx_lane,power_mw,9.62074
psptx_lane,setup_slack_ns,0.013162
psptx_lane,synth_cells,31241
psptx_lane,timed_endpoints,39112
psptx_lane,wire_length_um,259701
