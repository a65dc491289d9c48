name,figure,value
xtc,bench_latency_extra_cycles,32
xtc,bench_pixels_per_cycle,2
xtc,bench_power_from_ns,13384.6
xtc,bench_power_to_ns,25376.1
xtc,cell_area_um2,12573
xtc,core_area_um2,39280.3
xtc,die_area_um2,41114.1
xtc,excepted_endpoints,2581
xtc,exceptions,23
xtc,hold_slack_ns,0.00936
xtc,max_delays_ns,5.886
xtc,period_ns,0.943
xtc,power_mw,52.4458
xtc,setup_slack_ns,0.028964
xtc,synth_cells,71190
xtc,timed_endpoints,63300
xtc,wire_length_um,507131
xtc_one_lane,bench_latency_extra_cycles,33
xtc_one_lane,bench_pixels_per_cycle,1
xtc_one_lane,bench_power_from_ns,13384.6
xtc_one_lane,bench_power_to_ns,37338.6
xtc_one_lane,cell_area_um2,10250.9
xtc_one_lane,core_area_um2,34735.6
xtc_one_lane,die_area_um2,36462.4
xtc_one_lane,excepted_endpoints,2581
xtc_one_lane,exceptions,23
xtc_one_lane,hold_slack_ns,0.009338
xtc_one_lane,max_delays_ns,5.886
xtc_one_lane,period_ns,0.943
xtc_one_lane,power_mw,54.1828
xtc_one_lane,setup_slack_ns,0.02244
xtc_one_lane,synth_cells,57746
xtc_one_lane,timed_endpoints,53858
xtc_one_lane,wire_length_um,413103
xtc_one_lane_eco1,bench_latency_extra_cycles,33
xtc_one_lane_eco1,bench_pixels_per_cycle,1
xtc_one_lane_eco1,bench_power_from_ns,13384.6
xtc_one_lane_eco1,bench_power_to_ns,37338.6
xtc_one_lane_eco1,cell_area_um2,10250.8
xtc_one_lane_eco1,core_area_um2,34735.6
xtc_one_lane_eco1,die_area_um2,36462.4
xtc_one_lane_eco1,excepted_endpoints,2581
xtc_one_lane_eco1,exceptions,23
xtc_one_lane_eco1,hold_slack_ns,0.009338
xtc_one_lane_eco1,max_delays_ns,5.886
xtc_one_lane_eco1,period_ns,0.943
xtc_one_lane_eco1,power_mw,54.1828
xtc_one_lane_eco1,setup_slack_ns,0.02244
xtc_one_lane_eco1,synth_cells,58105
xtc_one_lane_eco1,timed_endpoints,53858
xtc_one_lane_eco1,wire_length_um,413102
