include = ["signoff/xtc_one_lane.limits.toml", "signoff/xtc_one_lane.power.toml"]
design = "design_one_lane.json"

# The fetch run on the final netlist, with frames of 4,200 and 8,300 lines, takes about 1,000 to 1,100 s of CPU
# against the 20 minutes that a simulation may take at patience 1; twice the time-outs leave it room on a busy
# machine
patience = 2

# The layout to judge; a run can point at a frozen copy with -D layout=FOLDER
[vars]
layout = "build/xtc_one_lane"

[files]
synth = "$layout/synth.v"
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

# The layout stitches the chains and gates each scan output with test_mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made in the layout, after synthesis"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x256 = 3.0

# Handshake requests, acknowledges and status levels, each a single flop into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["clear_ack", "commit_ack", "fetch_error", "stream_error", "u_fetch.grid_state", "u_fetch.grid_valid",
        "u_mbist.state", "u_ring.clear_req", "u_ring.commit_req", "u_ring.grid_req", "u_tap.bist_run"]
reason = "four-phase req and ack handshakes and quasi-static status bits, as the specification's Crossings section says"

# Reset pins into their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_sync.sync_q"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.u_sync.sync_q"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_reset_tap.u_sync.sync_q", "u_mbist.u_sync_tap_reset.sync_q"]
modes = ["func"]
reason = "the TAP reset pin is asynchronous and enters through two-flop synchronizers: the TAP's own, and the core's, which holds the BIST run level off while the pin is low"

# Held data, taken only while the synchronized request or acknowledge shows it stable
[[crossing]]
scheme = "qualified"
from = ["u_ring.staging", "u_ring.grid_cmd"]
reason = "grid write data and command, held by the ring from req until ack falls and kept for a cycle after a ring reset drops req; the core copies them on the rising synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.grid_word"]
reason = "grid read data, loaded by the core from a read's return and kept, over a core reset too, until the ring's request falls; the ring loads it once its synchronized ack and busy have fallen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.commit_settings"]
reason = "the committed set, held by the ring while commit_req is high; the core takes it at a frame start while the synchronized req is high"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask"]
reason = "the BIST mask, written with run and kept over a TAP reset; the core copies it when the synchronized run starts a run"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "BIST fail bits, loaded by the core only as done rises and kept over a core reset and the next start; the TAP captures them only while its synchronized done is high"

# Faults of the refused flags' clear, each of which +test=error_clear must catch
[[fault]]
patch = "signoff/faults/clear_commit_dropped.patch"
fails = "bench:run/test=error_clear"

[[fault]]
patch = "signoff/faults/clear_grid_when_idle.patch"
fails = "bench:run/test=error_clear"

[[fault]]
patch = "signoff/faults/clear_commit_from_request.patch"
fails = "bench:run/test=error_clear"
