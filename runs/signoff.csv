name,figure,value
psptx_lane,bench_lane_frame_cycles,945
psptx_lane,cell_area_um2,6617.44
psptx_lane,core_area_um2,9727.08
psptx_lane,die_area_um2,9950.79
psptx_lane,excepted_endpoints,1946
psptx_lane,exceptions,10
psptx_lane,hold_slack_ns,0.009436
psptx_lane,max_delays_ns,1
psptx_lane,period_ns,1
psptx_lane,power_mw,9.75486
psptx_lane,setup_slack_ns,0.019185
psptx_lane,synth_cells,31241
psptx_lane,timed_endpoints,39112
psptx_lane,wire_length_um,256875
