name,figure,value
xtc,bench_latency_extra_cycles,32
xtc,bench_pixels_per_cycle,2
xtc,bench_power_from_ns,13384.6
xtc,bench_power_to_ns,25376.1
xtc,cell_area_um2,14586.4
xtc,core_area_um2,43004.7
xtc,die_area_um2,44922.7
xtc,excepted_endpoints,2581
xtc,exceptions,23
xtc,hold_slack_ns,0.010094
xtc,max_delays_ns,5.886
xtc,period_ns,0.943
xtc,power_mw,58.6965
xtc,setup_slack_ns,0.026643
xtc,synth_cells,90164
xtc,timed_endpoints,62994
xtc,wire_length_um,603603
