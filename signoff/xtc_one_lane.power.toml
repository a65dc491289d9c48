# Written by scripts/power_sources.tcl from 6_final.odb: the M9 points under each bump's pad
# where its net's M9 and M8 straps cross, per supply net. Do not edit, run 'make power-sources' again.

[power]
sources.VDD = [["M9", 16.003, 25.073], ["M9", 16.003, 16.740], ["M9", 7.670, 25.073], ["M9", 7.670, 16.740], ["M9", 16.003, 125.069], ["M9", 16.003, 116.736], ["M9", 7.670, 125.069], ["M9", 7.670, 116.736], ["M9", 66.001, 75.071], ["M9", 66.001, 66.738], ["M9", 57.668, 75.071], ["M9", 57.668, 66.738], ["M9", 115.999, 25.073], ["M9", 115.999, 16.740], ["M9", 107.666, 25.073], ["M9", 107.666, 16.740], ["M9", 115.999, 125.069], ["M9", 115.999, 116.736], ["M9", 107.666, 125.069], ["M9", 107.666, 116.736], ["M9", 165.997, 75.071], ["M9", 165.997, 66.738], ["M9", 157.664, 75.071], ["M9", 157.664, 66.738], ["M9", 215.995, 25.073], ["M9", 215.995, 16.740], ["M9", 207.662, 25.073], ["M9", 207.662, 16.740], ["M9", 215.995, 125.069], ["M9", 215.995, 116.736], ["M9", 207.662, 125.069], ["M9", 207.662, 116.736], ["M9", 257.660, 75.071], ["M9", 257.660, 66.738]]
sources.VSS = [["M9", 10.270, 69.338], ["M9", 10.270, 61.005], ["M9", 60.268, 19.340], ["M9", 60.268, 11.007], ["M9", 51.935, 19.340], ["M9", 51.935, 11.007], ["M9", 60.268, 119.336], ["M9", 60.268, 111.003], ["M9", 51.935, 119.336], ["M9", 51.935, 111.003], ["M9", 110.266, 69.338], ["M9", 110.266, 61.005], ["M9", 101.933, 69.338], ["M9", 101.933, 61.005], ["M9", 160.264, 19.340], ["M9", 160.264, 11.007], ["M9", 151.931, 19.340], ["M9", 151.931, 11.007], ["M9", 160.264, 119.336], ["M9", 160.264, 111.003], ["M9", 151.931, 119.336], ["M9", 151.931, 111.003], ["M9", 210.262, 69.338], ["M9", 210.262, 61.005], ["M9", 201.929, 69.338], ["M9", 201.929, 61.005], ["M9", 260.260, 19.340], ["M9", 260.260, 11.007], ["M9", 251.927, 19.340], ["M9", 251.927, 11.007], ["M9", 260.260, 119.336], ["M9", 260.260, 111.003], ["M9", 251.927, 119.336], ["M9", 251.927, 111.003]]
