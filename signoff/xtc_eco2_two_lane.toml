# ECO 2's patched sources at two lanes, for the source checks alone: the two-lane build keeps release 1.4's refused
# flags and metal revision 0, and its own layout and sign-off stay with signoff/xtc.toml
include = ["signoff/xtc.limits.toml"]
design = "design_eco2_two_lane.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]
