# Written by scripts/power_sources.tcl from 6_final.odb: the M9 points under each bump's pad
# where its net's M9 and M8 straps cross, per supply net. Do not edit, run 'make power-sources' again.

[power]
sources.VDD = [["M9", 22.543, 28.312], ["M9", 22.543, 19.979], ["M9", 14.210, 28.312], ["M9", 14.210, 19.979], ["M9", 22.543, 128.308], ["M9", 22.543, 119.975], ["M9", 14.210, 128.308], ["M9", 14.210, 119.975], ["M9", 72.541, 78.310], ["M9", 72.541, 69.977], ["M9", 64.208, 78.310], ["M9", 64.208, 69.977], ["M9", 122.539, 28.312], ["M9", 122.539, 19.979], ["M9", 114.206, 28.312], ["M9", 114.206, 19.979], ["M9", 122.539, 128.308], ["M9", 122.539, 119.975], ["M9", 114.206, 128.308], ["M9", 114.206, 119.975], ["M9", 172.537, 78.310], ["M9", 172.537, 69.977], ["M9", 164.204, 78.310], ["M9", 164.204, 69.977], ["M9", 222.535, 28.312], ["M9", 222.535, 19.979], ["M9", 214.202, 28.312], ["M9", 214.202, 19.979], ["M9", 222.535, 128.308], ["M9", 222.535, 119.975], ["M9", 214.202, 128.308], ["M9", 214.202, 119.975], ["M9", 272.533, 78.310], ["M9", 272.533, 69.977], ["M9", 264.200, 78.310], ["M9", 264.200, 69.977]]
sources.VSS = [["M9", 16.810, 72.577], ["M9", 16.810, 64.244], ["M9", 8.477, 72.577], ["M9", 8.477, 64.244], ["M9", 66.808, 22.579], ["M9", 66.808, 14.246], ["M9", 58.475, 22.579], ["M9", 58.475, 14.246], ["M9", 66.808, 122.575], ["M9", 66.808, 114.242], ["M9", 58.475, 122.575], ["M9", 58.475, 114.242], ["M9", 116.806, 72.577], ["M9", 116.806, 64.244], ["M9", 108.473, 72.577], ["M9", 108.473, 64.244], ["M9", 166.804, 22.579], ["M9", 166.804, 14.246], ["M9", 158.471, 22.579], ["M9", 158.471, 14.246], ["M9", 166.804, 122.575], ["M9", 166.804, 114.242], ["M9", 158.471, 122.575], ["M9", 158.471, 114.242], ["M9", 216.802, 72.577], ["M9", 216.802, 64.244], ["M9", 208.469, 72.577], ["M9", 208.469, 64.244], ["M9", 266.800, 22.579], ["M9", 266.800, 14.246], ["M9", 258.467, 22.579], ["M9", 258.467, 14.246], ["M9", 266.800, 122.575], ["M9", 266.800, 114.242], ["M9", 258.467, 122.575], ["M9", 258.467, 114.242]]
