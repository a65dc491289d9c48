run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct
plan-outline,detail_place,25.5,0.0,-8.4,,,15393,74.2
sized-outline,detail_place,16.7,0.0,-8.9,,,15746,51.0
sized-outline-2,detail_place,17.0,0.0,-8.8,,,,48.1
sized-outline-3,detail_place,15.4,0.0,-6.4,,,14564,48.5
sized-outline-4,detail_place,13.4,0.0,-6.4,,,14532,48.5
first-tree,clock_tree,16.3,0.0,10.1,,,14790,49.0
