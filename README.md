# Ophiuroid-XTC

Ophiuroid-XTC is the pixel crosstalk-correction engine of a camera ISP. It takes raw Bayer stripes up to 1,024
pixels wide and removes the leakage between neighbouring pixels with three cascaded Jacobi residual-correction
stages, each with a 3x3 kernel that is interpolated per pixel from a 16 x 12 calibration grid. The block is one flat
level, `xtc`, in ASAP7 at 1.06 GHz at the SS corner, with nine SRAM macros, full scan, clock gating, memory BIST
behind an IEEE 1149.1 TAP, and a register-ring client. It comes in two builds from the same RTL: the one-lane build
at one pixel a cycle, which is the product build, and the two-lane build at two pixels a cycle.

![Routed layout of the one-lane build with ECO 1](doc/layout_one_lane_eco1.png)

**Release 1.3.** Release 1.3 makes `sx = 4` (a node every 16 pixels) legal at every stripe width in the one-lane
build, where release 1.2 refused it below 256 pixels. The change is ECO 1 on the released one-lane database: the
frozen RTL, scripts and bench stay as they are, `eco/eco1.patch` holds the RTL, model and bench changes, and
`eco/eco1.tcl` replaces one gate of the register-ring client's commit check by a smaller one in its place and removes
another, with 10 nets routed again and no other cell moved. The two-lane build keeps the bound and is unchanged. The
ECO's own configuration `signoff/xtc_one_lane_eco1.toml` gave SIGNOFF PASS with `--record` (run `eco1-record`, 29
checks passed), with the frozen check of ports, pins, pin order, outline, clock tree and placement against the
release 1.2 database. One clean clone of the release commit `2a8768f` (tag `v1.3`) then ran
`make signoff SIGNOFF_OPTIONS=--release` for the two-lane build, the release 1.2 one-lane database and the ECO
database (run `release-1.3`, 117 minutes). All three gave SIGNOFF PASS with the record unchanged (29, 29 and 30
checks passed), and the project's own checks passed 7 of 7 on each final database. The product's hand-off views
come from the ECO database. Release 1.2 is commit `aefb9b7` (run `release-1.2`), release 1.1 commit `50d461d` and
release 1.0 commit `2cf0450`.

**Release 1.2.** Release 1.2 gates the clock of every register bank of 8 bits or more under one enable and runs the
coefficient interpolators at fixed scales, with the same function, latency and stream rules as release 1.1 and its
testbench unchanged. The one-lane build went from 79,758 to 63,219 placed cells and its sustained workload from 33.1
to 22.7 mW of standard-cell power at TT. Each build was rebuilt from synthesis in a clean clone of commit `c1b0cb9`
and its whole sign-off gave SIGNOFF PASS with `--record` (runs `r12-one` and `r12-two`, 28 checks passed each), and
the project's own checks pass on both final databases. With those figures recorded, one clean clone of the release
commit `aefb9b7` (tag `v1.2`) ran `make signoff SIGNOFF_OPTIONS=--release` for both builds as one command (run
`release-1.2`): SIGNOFF PASS for each build with 29 checks passed and the record unchanged, and the own checks 7 of
7 on each. Figures that rest on the RAMs' typical-only views and fixed powers are estimates.

## Targets and results

Figures come from the runs named in the last column, each a rebuild from synthesis (for ECO 1, of the database
that it edits), the whole sign-off and the project's own checks on its final database, and from the bench in those
runs. Run `release-1.3` is a clean clone of commit `2a8768f`. The one-lane column is the product: the release 1.2
one-lane database with ECO 1, from run `release-1.3` (and `eco1-record` for the ECO's figures).
The two-lane column is the release 1.2 database rebuilt unchanged in run `release-1.3`. Records of each run are in
`runs/`, `runs/eco1.rst` holds the ECO's edit and its before-and-after figures, and `runs/r12-structure.rst` the
counts and power of release 1.2.

| Target | Limit | One lane with ECO 1 (product build) | Two lanes | Runs |
|---|---|---|---|---|
| Core clock at SS, function mode | 943 ps (1.06 GHz), 28 ps setup and 8 ps hold uncertainty, 5% OCV | setup +22.4 ps, hold +33.1 ps at SS; hold +9.3 ps at FF | setup +29.0 ps, hold +30.9 ps at SS; hold +9.4 ps at FF | release-1.3 |
| Register ring, scan shift | 10 ns each | shift setup +586 ps at SS, hold +9.3 ps at FF | shift setup +555 ps at SS, hold +9.4 ps at FF | release-1.3 |
| Port budgets | pixel input 380 ps, output 420 ps, ring 5 ns, test 4 ns | met at every corner; port skew 8.3 ps | met at every corner; port skew 7.6 ps | release-1.3 |
| Clock insertion | at most 350 ps | 271 ps at SS, 205 at TT, 169 at FF | 258 ps at SS, 194 at TT, 161 at FF | release-1.3 (`make check-clock`) |
| Clock skew over the core registers | at most 80 ps | 27, 22 and 21 ps at SS, TT and FF | 24, 18 and 18 ps | release-1.3 (`make check-clock`) |
| Utilization | 54% | 54.1% | 53.8% | release-1.3 (`make check-cells`) |
| Outline | rectangle, about 2:1 along the pixel flow | 263.6 x 131.8 um core, 2.00:1 | 279.8 x 140.4 um core, 1.99:1 | release-1.3 |
| Die area | one lane at most 36,463 um2, two lanes at most 41,115 um2 (outlines of release 1.2) | 36,462.4 um2 (267.9 x 136.1 um) | 41,114.1 um2 (284.1 x 144.7 um) | release-1.3 |
| Signal layers | M1 to M7, supply to M9 | held | held | release-1.3 (routing) |
| SLVT share | at most 25% of cells | 9.5% | 8.5% | release-1.3 (`make check-cells`) |
| Static IR per rail at 1.25 times power-virus power | 3% | VDD 1.53%, VSS 1.66% | VDD 1.56%, VSS 1.60% (4.52% and 3.68% before the hot-spot work of release 1.0) | release-1.3 (`make check-ir`), ir-layers |
| Static IR at power-virus power (sign-off) | 2.4% | 1.43% | 1.45% | release-1.3 |
| Power virus against sustained workload | more standard-cell power | 25.4 mW against 22.7 mW at TT | 37.8 mW against 29.4 mW at TT | release-1.3 (`make check-power`) |
| Sustained workload, standard cells at TT (release 1.2 target) | one lane at most 29.9 mW | 22.7 mW (33.1 in release 1.1) | 29.4 mW (40.2 in release 1.1), no target | release-1.3 (`make check-power`) |
| Latency beyond three line times | at most 34 cycles | 33, in every run and every line | 32, in every run and every line | release-1.3 (bench) |
| Sustained throughput | one lane at least 0.995, two lanes at least 1.99 pixels a cycle | 1.00 | 2.00 | release-1.3 (bench, `+test=sustained`) |
| Node spacing of 16 pixels (`sx = 4`), release 1.3 | one lane at every width from 64 to 1,024; two lanes from 256 | accepted at every width; exact at zero blanking at 64 to 252 with every `sy` | refused below 256 | release-1.3 (bench, `+test=narrow`, `narrow_changes`, `narrow_resets`) |
| ECO 1 size (release 1.3 targets) | at most 16 cells added and 16 removed, none moved, at most 40 nets rerouted; `clk` within 3 ps of release 1.2 | 0 added, 1 removed, 1 replaced in place, 0 moved, 10 nets; `clk` slacks, port skew and insertion unchanged | no ECO | eco1-record, release-1.3 |
| Memory BIST on the final netlist | all nine RAMs pass | pass; a stuck bit in RAM 6 fails RAM 6 alone | pass, the same | release-1.3 (`make check-bist`) |
| Scan | ten chains, no mixed clocks | the chains of release 1.2: eight of 1,541 or 1,542 on clk, 451 on ring_clk, 59 on tck | eight of 1,838 or 1,839, 451, 59 | release-1.3 (`make check-scan`) |
| Clock gates | every bank of 8 bits or more under one enable, test enable on `scan_en` | 322 gates from register enables and 8 from the RTL | 318 and 8 | r12-one, r12-two (`make test`) |
| Placed cells | about 50,000; release 1.2 target for one lane at most 66,000 | 63,218 (release 1.2's 63,219 less one gate) | 77,551 (71,190 at synthesis), no target | release-1.3 |
| DRC and LVS | kit deck, no class of error beyond a stock block's | pass (76 of 378 windows drawn) | pass (87 of 435 windows drawn) | release-1.3 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | release-1.3 |

## What is closed and what is open

Closed on the final layout of each build:

- Every target in the table above, in both modes at the slow and fast corners, with extracted parasitics
  and 5% OCV.
- The project's own checks on each final database: scan shift through all ten chains, the four-state reset check,
  BIST on the final netlist, clock insertion and skew at SS, TT and FF, SLVT share and utilization, static IR at
  1.25 times the power virus (maps `doc/ir_one_lane_*.png` for one lane and `doc/ir_after_*.png` for two lanes,
  and `doc/ir_before_*.png` from before the hot-spot work on the release 1.0 grid), and the power of the two
  workloads, with its split by group and by unit.
- The release 1.2 targets: 63,219 placed cells at one lane (at most 66,000) and 22.7 mW of sustained standard-cell
  power at TT (at most 29.9 mW), with the power virus above it, and both builds within their outlines at 54%. The
  locked die-area limits now hold the release 1.2 outlines, and both dies meet them.
- Release 1.3: `sx = 4` at every width in the one-lane build, as ECO 1 on the release 1.2 database, with the ECO's
  own goals (cells added, removed and moved, nets rerouted, and the worst slacks within 3 ps of release 1.2's) and
  the frozen check of ports, pins, pin order, outline, clock tree and placement passing in its sign-off.

Open, or done only in part:

- Both builds are still larger than the plan's 50,000 placed cells: 63,219 at one lane and 77,551 at two. The
  interpolators keep four node column slots of both column phases, with their reads and the step shifter, and the
  tap arrays are unchanged. The specification's size section gives the count of each unit and kind.
- All timing through the RAMs rests on the kit's typical-only views with a 10% derate, and RAM power is the
  specification's fixed figure, so those paths, the power and the IR figures are estimates.
- DRC ran on a sample of each die's windows (76 of 378 at one lane, 87 of 435 at two lanes), as the sign-off
  command draws them.
- The sign-off's RTL comparison proves most registers' next states and rests the rest on random runs (3,550 of
  39,677 compare points with ECO 1, 3,546 on the release 1.2 one-lane database and 4,451 of 46,888 at two lanes
  rest on 20,000 random cycles).
- Three mutants of the whole design and five of its control logic survive the bench in each build (the bars hold:
  27 of 30 and 15 of 20), the same eight as in release 1.1, and in the same places with ECO 1's patched RTL. On the two-lane design before the DR-22 fix, which had
  the same survivors, a trace of every output port in every cycle of all eight bench runs matched the unmutated
  design for seven of them: a gain-zero delay flop, the interpolator's epoch reset value, a busy term and a
  blend-slot condition of the interpolator, the emit set's last-interval load, and the BIST write enable of the
  grid RAM and of a raw RAM, whose extra writes put in the value that the next March step writes anyway. The
  eighth, the stage 1 clock gate's test enable stuck at 1, changes clock activity and the data while valid is low,
  which the specification leaves open. The bench may not reach inside the design, so neither an assertion on a
  gated clock nor a fault forced into a RAM model can stand in. The trace was a throwaway copy of the bench and is
  not part of the repository, and it was not repeated on the one-lane build or on release 1.2.
- The register-bank gate check (`scripts/gate_check.py`) finds banks left on a multiplexer by structure. A shift
  register under one enable reads its neighbour's output and escapes it.
- Release 1.0 has the DR-28 fault, fixed in release 1.1: after a run of one-line frames in error, the frame that
  follows a valid EOF could start from an older frame's node columns and come out wrong.
- At two lanes the stream rule of DR-14 (a frame with `sx = 4` back to back after a short last node interval) is a
  rule of the specification rather than something the design absorbs. A frame that breaks it sets `fetch_error`,
  and its first pixels may be wrong. The one-lane build has no such rule. In a frame with `fetch_error` set, the
  pixels that are wrong may differ from release 1.1's, because the slots now hold their blends at another scale.
- The power virus leads the sustained workload by only 12% at one lane (29% at two lanes).
- ECO 1's bench sees the kernel fetch's grant order at the narrowest widths only through exact pixels and a clear
  `fetch_error`, since a testbench may not reach inside the design, and it runs no `sx = 4` frame past the last
  node row. The ECO's own checks in run `eco1-record` stopped after five of seven when the disk filled up; all
  seven ran on the same database in run `release-1.3`.

## Using the repository

The test command, which continuous integration runs, is

    make test

For each build in turn, two lanes and then one lane, it runs the sign-off command's lock, design and bench checks
(with coverage and mutants for the two-lane build), synthesis and the layout through global placement and scan
stitching with the clock gate, floorplan and layout checks, the floorplan check on three bad inputs that it must
fail (a spare cluster removed, a revision tie moved off its pair, a pin moved), equivalence of that netlist with the
RTL, and the early sign-off of the placed design. From a clean clone of commit `a35fecc`, with an empty home folder,
it passed 8 of 8 steps in 11 minutes 18 seconds on 15 cores.

Every target takes `BUILD_NAME=xtc_one_lane` for the one-lane build, whose files then go to
`build/xtc_one_lane/` in place of `build/xtc/`. The two-lane build is the default. Release 1.3's ECO 1 database is
built from its tag: check out `v1.3` (commit `2a8768f`) and run `make eco BUILD_NAME=xtc_one_lane_eco1` there.

Other targets:

| target | result |
|---|---|
| `make synth` | the synthesized netlist `build/xtc/synth.v` |
| `make synth-units` | a synthesis with the nine units kept as modules, and its cells by unit and by kind in `build/xtc/units/cell_kinds.txt` |
| `make place`, `make cts`, `make route`, `make eco` | the layout stages, each saving its database and DEF under `build/xtc/` |
| `make layout` | everything through the GDS `build/xtc/xtc.gds`, with the layout picture and the picture of the spare cells (`doc/layout.png`, `doc/spares.png`) |
| `make views` | the hand-off views in `build/xtc/views/`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and both SDC files |
| `make pin-table` | the pin table of the final database in `build/xtc/pin_table.rst`, compared with the hand-off's `doc/pin_table.rst` (`doc/pin_table_one_lane.rst` at one lane), from which the floorplan places every pin |
| `make outline-estimate` | a core size, RAM places and bump offsets from the synthesized cell area |
| `make checks` | the project's own checks (scan shift, four-state reset, BIST on a netlist, metal revision, clock tree, cell share, power with its split by group and unit, IR, floorplan with spare cells) |
| `make signoff` | for the two builds side by side, the whole flow from a clean checkout, then the whole sign-off and the project's own checks on each final database, each build logging to `build/signoff-NAME.log` (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` after a change that moves its figures, and `--release` applies the release bars in a run that does not record); `make signoff-build BUILD_NAME=...` does one build |

A stage runs again only when the content of its inputs changes. `build/` is a link to a folder outside the
checkout, for example `ln -s /var/cache/xtc-build build`; without it a plain folder serves.

### Required tools

- The `signoff` command. Only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools, with their versions and the step each runs, are listed
  in [tools/README.rst](tools/README.rst). Everything that names them lives in `tools/`.
- OpenROAD (layout pictures), KLayout (GDS merge), Verilator and Yosys, as installed with the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME`).

## Documents

- [Specification](doc/specification.rst): numbers, rounding, stream rules, pipeline, memories, clocks, floorplan
- [Interface](doc/interface.rst): ports, pixel stream, register ring and its map, TAP
- [Integration notes](doc/integration.rst): bring-up, timing at the ports, test, and the physical and timing hand-off
  (outline, pins, metal, bumps and drop budget, clock insertion, views)
- [Release notes](doc/release_notes.rst): what releases 1.0 to 1.4 contain, their views, what is signed off
  and what is open
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each
- [Runs](runs/runs.csv): every layout and sign-off run, with a record of each that decided something

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench |
| `sim/` | simulation models of the two RAM macros and the clock gate |
| `constraints/` | the SDC of the function and scan shift modes |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration of each build, the locked limits and the bump feed points |
| `tools/` | the tool layer |
| `doc/`, `runs/` | documents and run records |
