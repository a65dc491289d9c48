# Written by scripts/power_sources.tcl from 6_final.odb: the M9 strap points under each bump,
# per supply net. Do not edit, run 'make power-sources' again.

[power]
sources.VDD = [["M9", 25.060, 27.160], ["M9", 25.060, 127.160], ["M9", 75.060, 77.160], ["M9", 125.060, 27.160], ["M9", 125.060, 127.160], ["M9", 175.060, 77.160], ["M9", 225.060, 27.160], ["M9", 225.060, 127.160], ["M9", 275.060, 77.160]]
sources.VSS = [["M9", 27.660, 77.160], ["M9", 77.660, 27.160], ["M9", 77.660, 127.160], ["M9", 127.660, 77.160], ["M9", 177.660, 27.160], ["M9", 177.660, 127.160], ["M9", 227.660, 77.160], ["M9", 277.660, 27.160], ["M9", 277.660, 127.160]]
