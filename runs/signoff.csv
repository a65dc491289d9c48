name,figure,value
xtc,bench_latency_extra_cycles,32
xtc,bench_pixels_per_cycle,2
xtc,bench_power_from_ns,13384.6
xtc,bench_power_to_ns,25376.1
xtc,cell_area_um2,12697.9
xtc,core_area_um2,39280.3
xtc,die_area_um2,41114.1
xtc,excepted_endpoints,2581
xtc,exceptions,23
xtc,hold_slack_ns,0.010203
xtc,max_delays_ns,5.886
xtc,period_ns,0.943
xtc,power_mw,52.8328
xtc,setup_slack_ns,0.043139
xtc,synth_cells,71957
xtc,timed_endpoints,63636
xtc,wire_length_um,520022
xtc_one_lane,bench_latency_extra_cycles,33
xtc_one_lane,bench_pixels_per_cycle,1
xtc_one_lane,bench_power_from_ns,13384.6
xtc_one_lane,bench_power_to_ns,37338.6
xtc_one_lane,cell_area_um2,10367.5
xtc_one_lane,core_area_um2,34735.6
xtc_one_lane,die_area_um2,36462.4
xtc_one_lane,excepted_endpoints,2581
xtc_one_lane,exceptions,23
xtc_one_lane,hold_slack_ns,0.011149
xtc_one_lane,max_delays_ns,5.886
xtc_one_lane,period_ns,0.943
xtc_one_lane,power_mw,54.4425
xtc_one_lane,setup_slack_ns,0.037858
xtc_one_lane,synth_cells,58368
xtc_one_lane,timed_endpoints,54160
xtc_one_lane,wire_length_um,425903
xtc_one_lane_eco2,bench_latency_extra_cycles,33
xtc_one_lane_eco2,bench_pixels_per_cycle,1
xtc_one_lane_eco2,bench_power_from_ns,13384.6
xtc_one_lane_eco2,bench_power_to_ns,37338.6
xtc_one_lane_eco2,cell_area_um2,10306.7
xtc_one_lane_eco2,core_area_um2,34735.6
xtc_one_lane_eco2,die_area_um2,36462.4
xtc_one_lane_eco2,excepted_endpoints,2581
xtc_one_lane_eco2,exceptions,23
xtc_one_lane_eco2,hold_slack_ns,0.006613
xtc_one_lane_eco2,max_delays_ns,5.886
xtc_one_lane_eco2,period_ns,0.943
xtc_one_lane_eco2,power_mw,54.4749
xtc_one_lane_eco2,setup_slack_ns,0.041072
xtc_one_lane_eco2,synth_cells,57602
xtc_one_lane_eco2,timed_endpoints,54004
xtc_one_lane_eco2,wire_length_um,418523
