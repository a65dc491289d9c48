# Ophiuroid-XTC

Ophiuroid-XTC is the pixel crosstalk-correction engine of a camera ISP. It takes raw Bayer stripes up to 1,024
pixels wide and removes the leakage between neighbouring pixels with three cascaded Jacobi residual-correction
stages, each with a 3x3 kernel that is interpolated per pixel from a 16 x 12 calibration grid. The block is one flat
level, `xtc`, in ASAP7 at 1.06 GHz at the SS corner, with nine SRAM macros, full scan, clock gating, memory BIST
behind an IEEE 1149.1 TAP, and a register-ring client. It comes in two builds from the same RTL: the one-lane build
at one pixel a cycle, which is the product build, and the two-lane build at two pixels a cycle.

![Routed layout of the one-lane build](doc/layout_one_lane.png)

**Release 1.1.** Release 1.1 adds the one-lane build and the DR-28 fix in both builds. Each build was rebuilt from
synthesis in a clean clone and its whole sign-off gave SIGNOFF PASS, first with `--record` in runs `one-lane-1`
(commit `c174196`) and `two-lane-dr28` (commit `aab6cf1`), and then with the release bars from clean clones of
commit `50d461d` in run `release-1.1` (29 checks passed for each build, record unchanged). The project's own checks
pass on both final databases. Release 1.0, the two-lane build before DR-28, is commit `2cf0450`, signed off with
the release bars in run `release-1.0`. Figures that rest on the RAMs' typical-only views and fixed powers are
estimates.

## Targets and results

Figures come from the runs named in the last column, each a layout from synthesis, the whole sign-off and the
project's own checks on its final database, and from the bench in those runs. Records of each run are in `runs/`.

| Target | Limit | One lane (product build) | Two lanes | Runs |
|---|---|---|---|---|
| Core clock at SS, function mode | 943 ps (1.06 GHz), 28 ps setup and 8 ps hold uncertainty, 5% OCV | setup +25.4 ps, hold +34.6 ps at SS; hold +11.1 ps at FF | setup +30.0 ps, hold +35.3 ps at SS; hold +6.9 ps at FF | one-lane-1, two-lane-dr28 |
| Register ring, scan shift | 10 ns each | shift setup +496 ps at SS, hold +11.1 ps at FF | shift setup +520 ps at SS, hold +6.6 ps at FF | one-lane-1, two-lane-dr28 |
| Port budgets | pixel input 380 ps, output 420 ps, ring 5 ns, test 4 ns | met at every corner; port skew 7.3 ps | met at every corner; port skew 7.3 ps | one-lane-1, two-lane-dr28 |
| Clock insertion | at most 350 ps | 224 ps at SS, 170 at TT, 142 at FF | 225 ps at SS, 172 at TT, 145 at FF | one-lane-1, two-lane-dr28 (`make check-clock`) |
| Clock skew over the core registers | at most 80 ps | 13, 12 and 13 ps at SS, TT and FF | 16, 12 and 12 ps | one-lane-1, two-lane-dr28 (`make check-clock`) |
| Utilization | 54% | 53.7% | 54.1% | one-lane-1, two-lane-dr28 (`make check-cells`) |
| Outline | rectangle, about 2:1 along the pixel flow | 276.7 x 138.2 um core, 2.00:1 | 292.8 x 146.9 um core, 1.99:1 | one-lane-1, outline-54 |
| Die area | two lanes at most 44,923 um2 (fixed at RTL freeze) | 40,061.6 um2 (281.0 x 142.6 um), no limit locked yet | 44,922.7 um2 (297.1 x 151.2 um) | one-lane-1, two-lane-dr28 |
| Signal layers | M1 to M7, supply to M9 | held | held | one-lane-1, two-lane-dr28 (routing) |
| SLVT share | at most 25% of cells | 7.4% | 5.4% | one-lane-1, two-lane-dr28 (`make check-cells`) |
| Static IR per rail at 1.25 times power-virus power | 3% | VDD 1.64%, VSS 1.44% (no separate hot-spot work; the grid is the two-lane one) | VDD 1.75%, VSS 1.68% (4.52% and 3.68% before the hot-spot work on the two-lane grid) | one-lane-1, two-lane-dr28 (`make check-ir`), ir-layers |
| Static IR at power-virus power (sign-off) | 2.4% | 1.68% | 1.23% | one-lane-1, two-lane-dr28 |
| Power virus against sustained workload | more standard-cell power | 36.9 mW against 33.2 mW at TT | 50.6 mW against 40.2 mW at TT | one-lane-1, two-lane-dr28 (`make check-power`) |
| Latency beyond three line times | at most 34 cycles | 33, in every run and every line | 32, in every run and every line | one-lane-1, two-lane-dr28 (bench) |
| Sustained throughput | one lane at least 0.995, two lanes at least 1.99 pixels a cycle | 1.00 | 2.00 | one-lane-1, two-lane-dr28 (bench, `+test=sustained`) |
| Memory BIST on the final netlist | all nine RAMs pass | pass; a stuck bit in RAM 6 fails RAM 6 alone | pass, the same | one-lane-1, two-lane-dr28 (`make check-bist`) |
| Scan | ten chains, no mixed clocks | eight chains of 1,547 or 1,548 on clk, 451 on ring_clk, 59 on tck | eight of 1,848 or 1,849, 451, 59 | one-lane-1, two-lane-dr28 (`make check-scan`) |
| Placed cells | about 50,000 | 79,758 (74,468 at synthesis) | 96,996 (90,728 at synthesis) | one-lane-1, two-lane-dr28 |
| DRC and LVS | kit deck, no class of error beyond a stock block's | pass (96 of 480 windows drawn) | pass (96 of 480 windows drawn) | one-lane-1, two-lane-dr28 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | one-lane-1, two-lane-dr28 |

## What is closed and what is open

Closed on the final layout of each build:

- Every target in the table above, in both modes at the slow and fast corners, with extracted parasitics
  and 5% OCV.
- The project's own checks on each final database: scan shift through all ten chains, the four-state reset check,
  BIST on the final netlist, clock insertion and skew at SS, TT and FF, SLVT share and utilization, static IR at
  1.25 times the power virus (maps `doc/ir_one_lane_*.png` for one lane, and `doc/ir_before_*.png` and
  `doc/ir_after_*.png` from before and after the hot-spot work on the two-lane grid), and the power of the two
  workloads.
- The lane count was set by the cell count. Both builds were counted with the same synthesis settings, and the
  one-lane build, nearer the planned size, is the product build.

Open, or done only in part:

- Both builds are larger than the plan's 50,000 placed cells: 79,758 at one lane and 96,996 at two. The lane
  count halves only the tap arrays, while the interpolators, about 60% of either build, hold the vertical blends
  and running coefficients of both column phases in every node column slot. The rest of the excess is in enable
  multiplexers, since the library has no enable flop. The specification's size section gives the count of each
  unit. The locked limit of 100,000 cells holds for both.
- No die-area limit is locked for the one-lane build yet. Its routed die is 40,061.6 um2 at 53.7% utilization.
- `make signoff` runs both builds one after the other, but for release 1.1 each build's part (`make signoff-build`)
  ran from its own clean clone, the two side by side, rather than as one command.
- All timing through the RAMs rests on the kit's typical-only views with a 10% derate, and RAM power is the
  specification's fixed figure, so those paths, the power and the IR figures are estimates.
- DRC ran on a sample of each die's windows (96 of 480 at two lanes, 87 of 435 at one lane), as the sign-off
  command draws them.
- Three mutants of the whole design and five of its control logic survive the bench in each build (the bars hold:
  27 of 30 and 15 of 20). On the two-lane design before the DR-22 fix, which had the same survivors, a trace of
  every output port in every cycle of all eight bench runs matched the unmutated design for seven of them: a
  gain-zero delay flop, the interpolator's epoch reset value, a busy term and a blend-slot condition of the
  interpolator, the emit set's last-interval load, and the BIST write enable of the grid RAM and of a raw RAM, whose
  extra writes put in the value that the next March step writes anyway. The eighth, the stage 1 clock gate's test
  enable stuck at 1, changes clock activity and the data while valid is low, which the specification leaves open.
  The bench may not reach inside the design, so neither an assertion on a gated clock nor a fault forced into a RAM
  model can stand in. The trace was a throwaway copy of the bench and is not part of the repository, and it was not
  repeated on the one-lane build.
- Release 1.0 has the DR-28 fault, fixed in release 1.1: after a run of one-line frames in error, the frame that
  follows a valid EOF could start from an older frame's node columns and come out wrong.
- At two lanes the stream rule of DR-14 (a frame with `sx = 4` back to back after a short last node interval) is a
  rule of the specification rather than something the design absorbs. A frame that breaks it sets `fetch_error`,
  and its first pixels may be wrong. The one-lane build has no such rule.
- The power virus leads the sustained workload by only 11% at one lane (26% at two lanes).

## Using the repository

The test command, which continuous integration runs, is

    make test

For each build in turn, two lanes and then one lane, it runs the sign-off command's lock, design and bench checks
(with coverage and mutants for the two-lane build), synthesis and the layout through global placement and scan
stitching with the floorplan and layout checks, equivalence of that netlist with the RTL, and the early sign-off of
the placed design. From a clean clone of commit `c174196`, with an empty home folder, it passed 8 of 8 steps in
12 minutes on 15 cores, with both builds' sign-offs running on the same machine.

Every target takes `BUILD_NAME=xtc_one_lane` for the one-lane build, whose files then go to
`build/xtc_one_lane/` in place of `build/xtc/`. The two-lane build is the default.

Other targets:

| target | result |
|---|---|
| `make synth` | the synthesized netlist `build/xtc/synth.v` |
| `make place`, `make cts`, `make route`, `make eco` | the layout stages, each saving its database and DEF under `build/xtc/` |
| `make layout` | everything through the GDS `build/xtc/xtc.gds` |
| `make views` | the hand-off views in `build/xtc/views/`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and both SDC files |
| `make pin-table` | the integration notes' pin table `doc/pin_table.rst` (`doc/pin_table_one_lane.rst` at one lane), from the final database (`PIN_RUN=` names the run) |
| `make outline-estimate` | a core size, RAM places and bump offsets from the synthesized cell count |
| `make checks` | the project's own checks (scan shift, four-state reset, BIST on a netlist, clock tree, cell share, power, IR) |
| `make signoff` | for both builds in turn, the whole flow from a clean checkout, then the whole sign-off and the project's own checks on the final database (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` after a change that moves its figures, and `--release` applies the release bars in a run that does not record); `make signoff-build BUILD_NAME=...` does one build |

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
- [Release notes](doc/release_notes.rst): what releases 1.0 and 1.1 contain, their views, what is signed off and what is open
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
