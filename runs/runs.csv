run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct
plan-outline,detail_place,25.5,0.0,-8.4,,,15393,74.2
sized-outline,detail_place,16.7,0.0,-8.9,,,15746,51.0
sized-outline-2,detail_place,17.0,0.0,-8.8,,,,48.1
sized-outline-3,detail_place,15.4,0.0,-6.4,,,14564,48.5
sized-outline-4,detail_place,13.4,0.0,-6.4,,,14532,48.5
first-tree,clock_tree,16.3,0.0,10.1,,,14790,49.0
clock-tree-modes,clock_tree,20.4,0.0,10.0,,,14814,49.0
first-route,route,17.6,0.0,8.1,0,0,14854,49.0
port-buffers,route,22.7,0.0,5.2,1,0,14833,49.0
signoff-timing-1,signoff,27.7,0.0,6.0,,,14833,49.0
signoff-layout-1,signoff,,,,,0,14657,49.0
ram-clock-buffers,route,14.4,0.0,10.4,8,0,14811,49.0
signoff-timing-2,signoff,17.7,0.0,10.2,,,14811,49.0
rtl-update,route,22.0,0.0,11.1,0,0,14779,49.0
signoff-layout-2,signoff,,,,,0,14635,49.0
ir-layers,ir,,,,,,14779,49.0
outline-54,route,19.7,0.0,10.1,0,0,14774,53.9
signoff-outline,signoff,28.0,0.0,9.6,,0,14774,53.9
signoff-whole,signoff,28.0,0.0,9.6,0,0,14616,53.9
review-cases,route,20.3,0.0,10.7,1,0,14744,53.8
signoff-clean-1,signoff,17.6,0.0,8.6,,0,14607,53.9
signoff-review,signoff,26.6,0.0,10.1,,0,14586,53.8
release-1.0,signoff,26.6,0.0,10.1,,0,14586,53.8
two-lane-dr28,signoff,30.0,0.0,6.6,4,0,14707,54.1
one-lane-1,signoff,25.4,0.0,11.1,6,0,12004,53.7
release-1.1/xtc,signoff,30.0,0.0,6.6,4,0,14707,54.1
release-1.1/xtc_one_lane,signoff,25.4,0.0,11.1,6,0,12004,53.7
gate-trial-8,clock_tree,21.1,0.0,10.0,,,,55.3
gate-trial-32,clock_tree,21.1,0.0,10.2,,,,54.1
r12-one-1,final,10.0,0.0,11.1,2,0,,54.8
r12-two-1,final,18.4,0.0,10.9,4,0,,54.6
r12-one,final,16.4,0.0,9.4,3,0,,54.1
r12-two,final,20.1,0.0,9.5,11,0,,53.8
r12-one,signoff,22.4,0.0,9.3,3,0,10251,54.1
r12-two,signoff,29.0,0.0,9.4,11,0,12573,53.8
release-1.2/xtc,signoff,29.0,0.0,9.4,11,0,12573,53.8
release-1.2/xtc_one_lane,signoff,22.4,0.0,9.3,3,0,10251,54.1
eco1-record,signoff,22.4,0.0,9.3,,0,10251,54.1
release-1.3/xtc,signoff,29.0,0.0,9.4,11,0,12573,53.8
release-1.3/xtc_one_lane,signoff,22.4,0.0,9.3,3,0,10251,54.1
release-1.3/xtc_one_lane_eco1,signoff,22.4,0.0,9.3,,0,10251,54.1
r14-record/xtc,signoff,33.7,0.0,9.8,1,0,12669,54.0
r14-record/xtc_one_lane,signoff,41.1,0.0,10.3,7,0,10307,54.2
release-1.4/xtc,signoff,33.7,0.0,9.8,1,0,12669,54.0
release-1.4/xtc_one_lane,signoff,41.1,0.0,10.3,7,0,10307,54.2
eco2-record/xtc_one_lane_eco2,signoff,41.1,0.0,10.3,,0,10307,54.2
release-1.5/xtc,signoff,33.7,0.0,9.8,1,0,12669,54.0
release-1.5/xtc_one_lane,signoff,41.1,0.0,10.3,7,0,10307,54.2
release-1.5/xtc_one_lane_eco2,signoff,41.1,0.0,10.3,,0,10307,54.2
r16-record/xtc,signoff,39.6,0.0,10.6,,0,12680,54.0
r16-record/xtc_one_lane,signoff,42.0,0.0,10.1,,0,10400,54.5
r16-fix-record/xtc,signoff,40.6,0.0,10.4,,0,12658,54.0
r16-fix-record/xtc_one_lane,signoff,40.0,0.0,9.1,,0,10273,54.2
r17-slew/xtc,final,32.0,0.0,11.1,,0,,54.1
r17-slew/xtc_one_lane,final,31.2,0.0,9.4,,0,,54.6
r17-setup-margin-10/xtc_one_lane,global_route,27.4,0.0,10.4,,,,54.6
r17-hold-margin-6/xtc_one_lane,global_route,29.9,0.0,10.1,,,,54.6
r17-synth-two-draws/xtc_one_lane,final,32.9,0.0,9.6,,0,,54.3
r17-synth-area/xtc_one_lane,final,36.4,0.0,8.6,,0,,54.3
r17-synth-area/xtc,final,30.0,0.0,8.8,,0,,54.0
r17-record/xtc,signoff,35.8,0.0,8.3,,0,12674,54.0
r17-record/xtc_one_lane,signoff,41.0,0.0,4.7,,0,10326,54.3
r18-record/xtc,signoff,40.2,0.0,10.5,,0,12661,54.0
r18-record/xtc_one_lane,signoff,34.6,0.0,9.8,,0,10285,54.2
r19-record/xtc,signoff,43.1,0.0,10.2,,0,12698,54.1
r19-record/xtc_one_lane,signoff,37.9,0.0,11.1,,0,10367,54.4
