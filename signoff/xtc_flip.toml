# Trial of the two-lane revision flip: bit 0 moved from the tie-low to the tie-high by its V1 alone, on a copy
# of the final database that make revision-flip writes. It judges the copy against the final database and nothing
# else, so it takes the kit and no locked limits.
kind = "block"
kit = "asap7"
design = "design.json"

[vars]
layout = "build/xtc/flip"
start = "build/xtc"

[files]
synth = "$start/synth.v"
def = "$layout/6_final.def"
gds = "$layout/xtc.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# Cells, fill, ports, pins, outline and the clock tree as released, and every metal and via layer but V1
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# The bit's net and the tie net that the flip empties are the only nets rerouted, and no cell changes
[[goal]]
figure = "nets_rerouted"
max = 2

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
