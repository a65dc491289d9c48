name,figure,value
xtc,bench_latency_extra_cycles,32
xtc,bench_pixels_per_cycle,2
xtc,bench_power_from_ns,13384.6
xtc,bench_power_to_ns,25376.1
xtc,cell_area_um2,14706.7
xtc,core_area_um2,43004.7
xtc,die_area_um2,44922.7
xtc,excepted_endpoints,2581
xtc,exceptions,23
xtc,hold_slack_ns,0.006588
xtc,max_delays_ns,5.886
xtc,period_ns,0.943
xtc,power_mw,59.0295
xtc,setup_slack_ns,0.030042
xtc,synth_cells,90728
xtc,timed_endpoints,63042
xtc,wire_length_um,604267
xtc_one_lane,bench_latency_extra_cycles,33
xtc_one_lane,bench_pixels_per_cycle,1
xtc_one_lane,bench_power_from_ns,13384.6
xtc_one_lane,bench_power_to_ns,37338.6
xtc_one_lane,cell_area_um2,12004.4
xtc_one_lane,core_area_um2,38250.5
xtc_one_lane,die_area_um2,40061.6
xtc_one_lane,excepted_endpoints,2581
xtc_one_lane,exceptions,23
xtc_one_lane,hold_slack_ns,0.01107
xtc_one_lane,max_delays_ns,5.886
xtc_one_lane,period_ns,0.943
xtc_one_lane,power_mw,61.9125
xtc_one_lane,setup_slack_ns,0.025368
xtc_one_lane,synth_cells,74468
xtc_one_lane,timed_endpoints,53430
xtc_one_lane,wire_length_um,513129
