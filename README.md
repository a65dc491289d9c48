# Ophiuroid-XTC

Ophiuroid-XTC is the pixel crosstalk-correction engine of a camera ISP. It takes raw Bayer stripes up to 1,024
pixels wide at two pixels a cycle and removes the leakage between neighbouring pixels with three cascaded Jacobi
residual-correction stages, each with a 3x3 kernel that is interpolated per pixel from a 16 x 12 calibration grid.
The block is one flat level, `xtc`, in ASAP7 at 1.06 GHz at the SS corner, with nine SRAM macros, full scan, clock
gating, memory BIST behind an IEEE 1149.1 TAP, and a register-ring client.

![Routed layout](doc/layout.png)

**Sign-off.** The whole sign-off run on the final layout gave SIGNOFF PASS (run `signoff-whole`, 28 checks passed,
6 not applicable), and the project's own checks pass on the same database. That run judged a frozen copy of the
layout `outline-54`, built from the same sources as this commit; `make signoff` from a clean checkout, which
rebuilds the layout and runs both, was not run end to end. Figures that rest on the RAMs' typical-only views and
fixed powers are estimates.

## Targets and results

Figures come from the layout `outline-54` (built from commit `c13e264`, merged as `473a7bc`), the sign-off runs
named in the last column, and the bench. Records of each run are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, function mode | 943 ps (1.06 GHz), 28 ps setup and 8 ps hold uncertainty, 5% OCV | setup +28.0 ps, hold +30.5 ps at SS; hold +9.6 ps at FF | signoff-outline |
| Register ring, scan shift | 10 ns each | shift setup +463 ps at SS, hold +9.6 ps at FF | signoff-outline |
| Port budgets | pixel input 380 ps, output 420 ps, ring 5 ns, test 4 ns | met at every corner; port skew 6.4 ps | signoff-outline |
| Clock insertion | at most 350 ps | 222 ps at SS, 170 at TT, 144 at FF | outline-54, `make check-clock` |
| Clock skew over the core registers | at most 80 ps | 18, 17 and 19 ps at SS, TT and FF | outline-54, `make check-clock` |
| Utilization | 54% | 53.9% | outline-54, `make check-cells` |
| Outline | rectangle, about 2:1 along the pixel flow | 292.8 x 146.9 um core, 1.99:1 | outline-54 |
| Signal layers | M1 to M7, supply to M9 | held | signoff-outline (routing) |
| SLVT share | at most 25% of cells | 6.6% | outline-54, `make check-cells` |
| Static IR per rail at 1.25 times power-virus power | 3% | VDD 1.61%, VSS 1.70% (4.52% and 3.68% before the hot-spot work) | ir-layers, outline-54, `make check-ir` |
| Static IR at power-virus power (sign-off) | 2.4% | 1.24% | signoff-whole |
| Power virus against sustained workload | more standard-cell power | 50.0 mW against 39.6 mW at TT | outline-54, `make check-power` |
| Latency beyond three line times | at most 34 cycles | 32, in every run and every line | bench |
| Sustained throughput | at least 1.99 pixels a cycle | 2.00 | bench, `+test=sustained` |
| Memory BIST on the final netlist | all nine RAMs pass | pass; a stuck bit in RAM 6 fails RAM 6 alone | outline-54, `make check-bist` |
| Scan | ten chains, no mixed clocks | seven chains of 1,845 and one of 1,846 on clk, 451 on ring_clk, 59 on tck | outline-54, `make check-scan` |
| Placed cells | about 50,000 | 96,025 (89,787 at synthesis), within the limit of 100,000 | outline-54 |
| DRC and LVS | kit deck, no class of error beyond a stock block's | pass (96 of 480 windows drawn) | signoff-whole |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | CI |

## What is closed and what is open

Closed on the final layout:

- Every target in the table above, in both modes at the slow and fast corners, with extracted parasitics
  and 5% OCV.
- The project's own checks on the final database: scan shift through all ten chains, the four-state reset check,
  BIST on the final netlist, clock insertion and skew at SS, TT and FF, SLVT share and utilization, static IR at
  1.25 times the power virus with the maps from before and after the hot-spot work (`doc/ir_before_*.png`,
  `doc/ir_after_*.png`), and the power of the two workloads.

Open, or done only in part:

- The RTL is about 1.8 times the plan's size: 89,787 cells and 15,300 flops at synthesis and 96,025 placed cells,
  against about 50,000 and 9,000 planned. Most of the excess is in the coefficient interpolators' node column
  slots and in enable multiplexers, since the library has no enable flop. The sign-off size limit of 100,000 cells
  holds.
- The cell count at one lane was not made. The stage's window packs two pixel pairs into a RAM word, so the RTL does
  not elaborate with `LANES = 1`; only the two-lane build exists and is verified.
- All timing through the RAMs rests on the kit's typical-only views with a 10% derate, and RAM power is the
  specification's fixed figure, so those paths, the power and the IR figures are estimates.
- DRC ran on a sample of the die's windows (96 of 480), as the sign-off command draws them.
- The floorplan check in `scripts/check_floorplan.tcl` expects each scan chain to end in its test-mode gate at the
  port. That holds on the stitched placement, where CI runs it, but the port buffers added at detailed placement sit
  between the gate and the port, and the check then reports every chain. The scan shift simulation passes on the
  final netlist.
- Five control-logic mutants and three others survive the bench (the bars hold: 27 of 30 and 15 of 20). They change only pipeline state that never reaches
  the outputs, a clock gate's test enable, or the BIST write enable, which the bench cannot reach without a faulty
  RAM model.
- The stream rule of DR-14 (a frame with `sx = 4` back to back after a short last node interval) is a rule of the
  specification rather than something the design absorbs, and no top-level run breaks it on purpose.

## Using the repository

The test command, which continuous integration runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and the layout through global
placement and scan stitching with the floorplan and layout checks, equivalence of that netlist with the RTL, and
the early sign-off of the placed design. It takes about 23 minutes on 15 cores.

Other targets:

| target | result |
|---|---|
| `make synth` | the synthesized netlist `build/xtc/synth.v` |
| `make place`, `make cts`, `make route`, `make eco` | the layout stages, each saving its database and DEF under `build/xtc/` |
| `make layout` | everything through the GDS `build/xtc/xtc.gds` |
| `make views` | the hand-off views in `build/xtc/views/`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and both SDC files |
| `make checks` | the project's own checks (scan shift, four-state reset, BIST on a netlist, clock tree, cell share, power, IR) |
| `make signoff` | the whole flow from a clean checkout, then the whole sign-off |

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
- [Integration notes](doc/integration.rst): bring-up, timing at the ports, test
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
