name,figure,value
bf_lane,bench_input_samples_per_kcycle,12800
bf_lane,bench_release_latency_cycles,20
bf_lane,cell_area_um2,3016.22
bf_lane,core_area_um2,5563.73
bf_lane,die_area_um2,5897.44
bf_lane,excepted_endpoints,178
bf_lane,exceptions,18
bf_lane,hold_slack_ns,0.007959
bf_lane,max_delays_ns,0.8
bf_lane,period_ns,1
bf_lane,power_mw,7.46071
bf_lane,setup_slack_ns,0.124166
bf_lane,synth_cells,19730
bf_lane,timed_endpoints,15026
bf_lane,wire_length_um,81005.4
pinedale_bf,bench_input_samples_per_kcycle,12800
pinedale_bf,bench_release_latency_cycles,20
pinedale_bf,cell_area_um2,3283.5
pinedale_bf,core_area_um2,50364.5
pinedale_bf,die_area_um2,51505.3
pinedale_bf,excepted_endpoints,20
pinedale_bf,exceptions,12
pinedale_bf,hold_slack_ns,0.008999
pinedale_bf,max_delays_ns,0.8
pinedale_bf,period_ns,1
pinedale_bf,power_mw,57.4008
pinedale_bf,setup_slack_ns,0.072912
pinedale_bf,synth_cells,21254
pinedale_bf,timed_endpoints,16080
pinedale_bf,wire_length_um,210849
