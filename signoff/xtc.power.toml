# Written by scripts/power_sources.tcl from 6_final.odb: the M9 points under each bump's pad
# where its net's M9 and M8 straps cross, per supply net. Do not edit, run 'make power-sources' again.

[power]
sources.VDD = [["M9", 34.192, 34.192], ["M9", 34.192, 25.859], ["M9", 25.859, 34.192], ["M9", 25.859, 25.859], ["M9", 34.192, 134.188], ["M9", 34.192, 125.855], ["M9", 25.859, 134.188], ["M9", 25.859, 125.855], ["M9", 84.190, 84.190], ["M9", 84.190, 75.857], ["M9", 75.857, 84.190], ["M9", 75.857, 75.857], ["M9", 134.188, 34.192], ["M9", 134.188, 25.859], ["M9", 125.855, 34.192], ["M9", 125.855, 25.859], ["M9", 134.188, 134.188], ["M9", 134.188, 125.855], ["M9", 125.855, 134.188], ["M9", 125.855, 125.855], ["M9", 184.186, 84.190], ["M9", 184.186, 75.857], ["M9", 175.853, 84.190], ["M9", 175.853, 75.857], ["M9", 234.184, 34.192], ["M9", 234.184, 25.859], ["M9", 225.851, 34.192], ["M9", 225.851, 25.859], ["M9", 234.184, 134.188], ["M9", 234.184, 125.855], ["M9", 225.851, 134.188], ["M9", 225.851, 125.855], ["M9", 284.182, 84.190], ["M9", 284.182, 75.857], ["M9", 275.849, 84.190], ["M9", 275.849, 75.857]]
sources.VSS = [["M9", 28.459, 78.457], ["M9", 28.459, 70.124], ["M9", 20.126, 78.457], ["M9", 20.126, 70.124], ["M9", 78.457, 28.459], ["M9", 78.457, 20.126], ["M9", 70.124, 28.459], ["M9", 70.124, 20.126], ["M9", 78.457, 128.455], ["M9", 78.457, 120.122], ["M9", 70.124, 128.455], ["M9", 70.124, 120.122], ["M9", 128.455, 78.457], ["M9", 128.455, 70.124], ["M9", 120.122, 78.457], ["M9", 120.122, 70.124], ["M9", 178.453, 28.459], ["M9", 178.453, 20.126], ["M9", 170.120, 28.459], ["M9", 170.120, 20.126], ["M9", 178.453, 128.455], ["M9", 178.453, 120.122], ["M9", 170.120, 128.455], ["M9", 170.120, 120.122], ["M9", 228.451, 78.457], ["M9", 228.451, 70.124], ["M9", 220.118, 78.457], ["M9", 220.118, 70.124], ["M9", 278.449, 28.459], ["M9", 278.449, 20.126], ["M9", 270.116, 28.459], ["M9", 270.116, 20.126], ["M9", 278.449, 128.455], ["M9", 278.449, 120.122], ["M9", 270.116, 128.455], ["M9", 270.116, 120.122]]
