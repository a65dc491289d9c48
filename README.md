# Ophiuroid-XTC

Ophiuroid-XTC is the pixel crosstalk-correction engine of a camera ISP. It takes raw Bayer stripes up to 1,024
pixels wide at two pixels a cycle and removes the leakage between neighbouring pixels with three cascaded Jacobi
residual-correction stages, each with a 3x3 kernel that is interpolated per pixel from a 16 x 12 calibration grid.
The block is one flat level, `xtc`, in ASAP7 at 1.06 GHz at the SS corner, with nine SRAM macros, full scan, clock
gating, memory BIST behind an IEEE 1149.1 TAP, and a register-ring client.

![Routed layout](doc/layout.png)

**Release 1.0.** Release 1.0 is commit `2cf0450`. `make signoff SIGNOFF_OPTIONS=--release`, run from a clean
clone of it beside the locked limits, rebuilt the layout from synthesis and gave SIGNOFF PASS with the release bars
(run `release-1.0`, 29 checks passed, 5 not applicable), and the project's own checks pass on the same database.
Later commits add the run records and the release notes, which neither the layout nor the sign-off reads. Figures
that rest on the RAMs' typical-only views and fixed powers are estimates.

## Targets and results

Figures come from the release run `release-1.0` (commit `2cf0450`), which rebuilt the layout and ran the sign-off and
the project's own checks on its final database, and from the bench in that run. Records of each run are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, function mode | 943 ps (1.06 GHz), 28 ps setup and 8 ps hold uncertainty, 5% OCV | setup +26.6 ps, hold +30.9 ps at SS; hold +10.1 ps at FF | release-1.0 |
| Register ring, scan shift | 10 ns each | shift setup +439 ps at SS, hold +10.1 ps at FF | release-1.0 |
| Port budgets | pixel input 380 ps, output 420 ps, ring 5 ns, test 4 ns | met at every corner; port skew 8.5 ps | release-1.0 |
| Clock insertion | at most 350 ps | 225 ps at SS, 169 at TT, 139 at FF | release-1.0, `make check-clock` |
| Clock skew over the core registers | at most 80 ps | 21, 16 and 17 ps at SS, TT and FF | release-1.0, `make check-clock` |
| Utilization | 54% | 53.8% | release-1.0, `make check-cells` |
| Outline | rectangle, about 2:1 along the pixel flow | 292.8 x 146.9 um core, 1.99:1 | outline-54, release-1.0 |
| Die area, fixed at RTL freeze | at most 44,923 um2 | 44,922.7 um2 (297.1 x 151.2 um) | release-1.0 |
| Signal layers | M1 to M7, supply to M9 | held | release-1.0 (routing) |
| SLVT share | at most 25% of cells | 6.3% | release-1.0, `make check-cells` |
| Static IR per rail at 1.25 times power-virus power | 3% | VDD 1.55%, VSS 1.78% (4.52% and 3.68% before the hot-spot work) | ir-layers, release-1.0, `make check-ir` |
| Static IR at power-virus power (sign-off) | 2.4% | 1.22% | release-1.0 |
| Power virus against sustained workload | more standard-cell power | 49.9 mW against 39.6 mW at TT | release-1.0, `make check-power` |
| Latency beyond three line times | at most 34 cycles | 32, in every run and every line | release-1.0 (bench) |
| Sustained throughput | at least 1.99 pixels a cycle | 2.00 | release-1.0 (bench, `+test=sustained`) |
| Memory BIST on the final netlist | all nine RAMs pass | pass; a stuck bit in RAM 6 fails RAM 6 alone | release-1.0, `make check-bist` |
| Scan | ten chains, no mixed clocks | eight chains of 1,847 on clk, 451 on ring_clk, 59 on tck | release-1.0, `make check-scan` |
| Placed cells | about 50,000 | 96,283 (90,164 at synthesis), within the limit of 100,000 | release-1.0 |
| DRC and LVS | kit deck, no class of error beyond a stock block's | pass (96 of 480 windows drawn) | release-1.0 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | release-1.0, CI |

## What is closed and what is open

Closed on the final layout:

- Every target in the table above, in both modes at the slow and fast corners, with extracted parasitics
  and 5% OCV.
- The project's own checks on the final database: scan shift through all ten chains, the four-state reset check,
  BIST on the final netlist, clock insertion and skew at SS, TT and FF, SLVT share and utilization, static IR at
  1.25 times the power virus with the maps from before and after the hot-spot work (`doc/ir_before_*.png`,
  `doc/ir_after_*.png`), and the power of the two workloads.

Open, or done only in part:

- The RTL is about 1.8 times the plan's size: 90,164 cells and 15,286 flops at synthesis and 96,283 placed cells,
  against about 50,000 and 9,000 planned. Most of the excess is in the coefficient interpolators' node column
  slots and in enable multiplexers, since the library has no enable flop. The sign-off size limit of 100,000 cells
  holds.
- The cell count at one lane was not made. The stage's window packs two pixel pairs into a RAM word, so the RTL does
  not elaborate with `LANES = 1`; only the two-lane build exists and is verified.
- All timing through the RAMs rests on the kit's typical-only views with a 10% derate, and RAM power is the
  specification's fixed figure, so those paths, the power and the IR figures are estimates.
- DRC ran on a sample of the die's windows (96 of 480), as the sign-off command draws them.
- Three mutants of the whole design and five of its control logic survive the bench (the bars hold: 27 of 30 and
  15 of 20). On the design before the DR-22 fix, which had the same survivors, a trace of every output port in every
  cycle of all eight bench runs matched the unmutated design for seven of them: a gain-zero delay flop, the
  interpolator's epoch reset value, a busy term and a blend-slot condition of the interpolator, the emit set's
  last-interval load, and the BIST write enable of the grid RAM and of a raw RAM, whose extra writes put in the
  value that the next March step writes anyway. The eighth, the stage 1 clock gate's test enable stuck at 1, changes
  clock activity and the data while valid is low, which the specification leaves open. The bench may not reach
  inside the design, so neither an assertion on a gated clock nor a fault forced into a RAM model can stand in.
  The trace was a throwaway copy of the bench and is not part of the repository.
- Release 1.0 has a fault found after its release run: after a run of one-line frames in error, the frame that
  follows a valid EOF can start from an older frame's node columns and come out wrong, with `fetch_error` set,
  although the specification promises it exact. A stream that keeps the rules is not affected.
- The stream rule of DR-14 (a frame with `sx = 4` back to back after a short last node interval) is a rule of the
  specification rather than something the design absorbs. A frame that breaks it sets `fetch_error`, and its first
  pixels may be wrong.

## Using the repository

The test command, which continuous integration runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and the layout through global
placement and scan stitching with the floorplan and layout checks, equivalence of that netlist with the RTL, and
the early sign-off of the placed design. From a clean clone of commit `8e8dd53`, with an empty home folder, it
passed in 10 minutes on 15 cores.

Other targets:

| target | result |
|---|---|
| `make synth` | the synthesized netlist `build/xtc/synth.v` |
| `make place`, `make cts`, `make route`, `make eco` | the layout stages, each saving its database and DEF under `build/xtc/` |
| `make layout` | everything through the GDS `build/xtc/xtc.gds` |
| `make views` | the hand-off views in `build/xtc/views/`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and both SDC files |
| `make pin-table` | the integration notes' pin table `doc/pin_table.rst`, from the final database (`PIN_RUN=` names the run) |
| `make checks` | the project's own checks (scan shift, four-state reset, BIST on a netlist, clock tree, cell share, power, IR) |
| `make signoff` | the whole flow from a clean checkout, then the whole sign-off and the project's own checks on the final database (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` after a change that moves its figures, and `--release` applies the release bars) |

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
- [Release notes](doc/release_notes.rst): what release 1.0 contains, its views, what is signed off and what is open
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
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `tools/` | the tool layer |
| `doc/`, `runs/` | documents and run records |
