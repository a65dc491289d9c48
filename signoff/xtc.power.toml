# Written by scripts/power_sources.tcl from 6_final.odb: the M9 points under each bump's pad
# where its net's M9 and M8 straps cross, per supply net. Do not edit, run 'make power-sources' again.

[power]
sources.VDD = [["M9", 24.083, 29.392], ["M9", 24.083, 21.059], ["M9", 15.750, 29.392], ["M9", 15.750, 21.059], ["M9", 24.083, 129.388], ["M9", 24.083, 121.055], ["M9", 15.750, 129.388], ["M9", 15.750, 121.055], ["M9", 74.081, 79.390], ["M9", 74.081, 71.057], ["M9", 65.748, 79.390], ["M9", 65.748, 71.057], ["M9", 124.079, 29.392], ["M9", 124.079, 21.059], ["M9", 115.746, 29.392], ["M9", 115.746, 21.059], ["M9", 124.079, 129.388], ["M9", 124.079, 121.055], ["M9", 115.746, 129.388], ["M9", 115.746, 121.055], ["M9", 174.077, 79.390], ["M9", 174.077, 71.057], ["M9", 165.744, 79.390], ["M9", 165.744, 71.057], ["M9", 224.075, 29.392], ["M9", 224.075, 21.059], ["M9", 215.742, 29.392], ["M9", 215.742, 21.059], ["M9", 224.075, 129.388], ["M9", 224.075, 121.055], ["M9", 215.742, 129.388], ["M9", 215.742, 121.055], ["M9", 274.073, 79.390], ["M9", 274.073, 71.057], ["M9", 265.740, 79.390], ["M9", 265.740, 71.057]]
sources.VSS = [["M9", 18.350, 73.657], ["M9", 18.350, 65.324], ["M9", 10.017, 73.657], ["M9", 10.017, 65.324], ["M9", 68.348, 23.659], ["M9", 68.348, 15.326], ["M9", 60.015, 23.659], ["M9", 60.015, 15.326], ["M9", 68.348, 123.655], ["M9", 68.348, 115.322], ["M9", 60.015, 123.655], ["M9", 60.015, 115.322], ["M9", 118.346, 73.657], ["M9", 118.346, 65.324], ["M9", 110.013, 73.657], ["M9", 110.013, 65.324], ["M9", 168.344, 23.659], ["M9", 168.344, 15.326], ["M9", 160.011, 23.659], ["M9", 160.011, 15.326], ["M9", 168.344, 123.655], ["M9", 168.344, 115.322], ["M9", 160.011, 123.655], ["M9", 160.011, 115.322], ["M9", 218.342, 73.657], ["M9", 218.342, 65.324], ["M9", 210.009, 73.657], ["M9", 210.009, 65.324], ["M9", 268.340, 23.659], ["M9", 268.340, 15.326], ["M9", 260.007, 23.659], ["M9", 260.007, 15.326], ["M9", 268.340, 123.655], ["M9", 268.340, 115.322], ["M9", 260.007, 123.655], ["M9", 260.007, 115.322]]
