include = "signoff/xtc.limits.toml"
design = "design.json"

[files]
synth = "build/xtc/synth.v"
def = "build/xtc/3_3_detail_place.def"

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

# The layout stitches the chains and gates each scan output with test_mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made in the layout, after synthesis"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x256 = 3.0
