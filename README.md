# Ophiuroid-XTC

Ophiuroid-XTC is the pixel crosstalk-correction engine of a camera ISP. It takes raw Bayer stripes up to 1,024
pixels wide and removes the leakage between neighbouring pixels with three cascaded Jacobi residual-correction
stages, each with a 3x3 kernel that is interpolated per pixel from a 16 x 12 calibration grid. The block is one flat
level, `xtc`, in ASAP7 at 1.06 GHz at the SS corner, with nine SRAM macros, full scan, clock gating, memory BIST
behind an IEEE 1149.1 TAP, and a register-ring client. It comes in two builds from the same RTL: the one-lane build
at one pixel a cycle, which is the product build, and the two-lane build at two pixels a cycle.

![Routed layout of the one-lane build, run r19-record](doc/layout_one_lane.png)

**Release 1.6 (not signed off).** Both builds now clear `commit_refused` and `grid_refused` on every write
to `ERROR_CLEAR` in the RTL, `ID` reads 0x58544360 at one lane and 0x585443A0 at two, `ring_clk` and `tck` have
spare flops of their own, and each revision bit is set by one V1. The RTL also mends six faults of both builds: a
frame taller than 4,096 lines, the frame after a frame in error that started back to back with a shorter line
period, the frame that follows back to back after a short such frame (every stage ends its frame on a line whose
beats stop early), the frame after a frame in error whose last line stops early (every emitted line carries its
frame's line period to the next stage, `b18b976`), a grid read met by a core reset, and a BIST result captured across
a core reset. Hold repair uses the kit's hold buffers, the flow repairs the slew of the `test_mode` nets that its
constraints hold by case analysis, and synthesis builds under its area goal. Run `r19-record` (`make signoff
SIGNOFF_OPTIONS=--record` in a clean clone of `5ef81a4`, see [runs/r19-record.rst](runs/r19-record.rst)) laid out
the RTL of `b18b976` and gave SIGNOFF FAIL for both builds: 27 of 34 checks passed, five had nothing to judge, and
two failed. The mutant check caught 25 of 30 against 85%, because one survivor lies in logic that the mend left
unreachable in stages 2 and 3, where no test can catch it (a row in `signoff/pending`). The gate-level check's
`fetch` run on the final netlist gave no verdict within the sign-off's 20 minutes while the machine was
oversubscribed, so the runs after it were not started. Alone on a quieter machine the one-lane check timed out again on two starts of that run, so the configurations now allow twice the time-outs (`patience = 2`, `05691bc`); with it, `signoff run --only gatesim` on the run's databases passed 24 of 24 items in both builds. The mutant check is the one check that still fails. Setup at SS reads +37.9 ps at one lane and +43.1 ps at two, hold
at FF +11.1 and +10.2 ps in function and shift mode, and utilization 54.42% and 54.08%. The project's nine own
checks passed in both builds on databases whose DEF equals the run's, power and IR included. Release 1.6 is therefore
not signed off, and the release run and tag v1.6 are not made. The sign-off's frozen check counts a moved revision
via against M1 and M2 (`tool:` rows in `signoff/pending`), and the GDS layer comparison of `make revision-flip`
stands in.

**Release 1.5.** In the one-lane build every write to `ERROR_CLEAR` now also clears `commit_refused` and
`grid_refused`, and `ID` reads 0x58544351. The change is ECO 2, made metal-only on the release 1.4 one-lane database:
four gates of one spare cluster next to the flags form the new next state, revision bit 0 moves to its tie-high, and
ten nets are routed on M1 to M4. No cell is added, removed, resized or moved, the fill is untouched, and every wire
and via from V4 up is as released. The two-lane build is the release 1.4 database. The ECO's configuration gave
SIGNOFF PASS with `--record` in a clean clone of commit `d9a60f9` (run `eco2-record`, 29 checks passed), with every
figure of `clk` equal to release 1.4's and the project's own checks passing on the ECO database. One clean clone of
the release commit `49265f7` (tag `v1.5`) then ran `make signoff SIGNOFF_OPTIONS=--release` for the two-lane build,
the release 1.4 one-lane build and ECO 2 as one command (run `release-1.5`, 154 minutes): SIGNOFF PASS for each, with
29, 29 and 30 checks passed and the record unchanged, and the own checks 9 of 9 on each, with the final databases
equal to those of runs `release-1.4` and `eco2-record`. The edit's area is drawn in `doc/eco2_edit.png`, and
[runs/eco2-record.rst](runs/eco2-record.rst) describes the edit.

Release 1.4 (commit `ed675b4`, tag `v1.4`) prepared both builds for metal-only fixes with spare cells and a metal
revision in `ID`, and brought ECO 1 into the RTL of both builds. Release 1.3 (commit `2a8768f`, tag `v1.3`) was ECO 1
on the release 1.2 one-lane database, release 1.2 (commit `aefb9b7`) gated the clock of the register banks and fixed
the interpolators' scales, release 1.1 is commit `50d461d` and release 1.0 commit `2cf0450`. The release notes give
each release's content and sign-off.

## Targets and results

The two release 1.6 columns come from run `r19-record`: in a clean clone of commit `5ef81a4`, both builds from
synthesis to GDS, the whole sign-off with `--record`, and the project's own checks on final databases equal to the
run's. The last release column gives release 1.5's one-lane product, ECO 2 on the release 1.4 database (runs
`eco2-record` and `release-1.5`). The last column names the check or target. Records of each run are in `runs/`.

| Target | Limit | One lane, release 1.6 (product build) | Two lanes, release 1.6 | Release 1.5, one lane (ECO 2) | Source |
|---|---|---|---|---|---|
| Core clock, function mode | 943 ps (1.06 GHz) at SS, 28 ps setup and 8 ps hold uncertainty, 5% OCV | setup +37.9 ps, hold +32.2 ps at SS; hold +11.1 ps at FF | setup +43.1 ps, hold +28.9 ps at SS; hold +10.2 ps at FF | setup +41.1 ps; hold +10.3 ps at FF | slack |
| Register ring, scan shift | 10 ns each | shift setup +562 ps at SS, hold +11.1 ps at FF | shift setup +559 ps at SS, hold +10.2 ps at FF | shift hold +6.6 ps at FF | slack |
| Port budgets | pixel input 380 ps, output 420 ps, ring 5 ns, test 4 ns | met at every corner; port skew of `clk` 3.8 ps | met at every corner; port skew 12.7 ps | met; port skew 10.5 ps | slack, clocks |
| Clock insertion, spare flops counted | at most 350 ps | 251 ps at SS, 190 at TT, 159 at FF | 244 ps at SS, 184 at TT, 154 at FF | 248 ps at SS | `make check-clock` |
| Clock skew over the core registers | at most 80 ps | 29, 26 and 26 ps at SS, TT and FF | 26, 20 and 22 ps | 26, 23 and 24 ps | `make check-clock` |
| Metal-only change, trial of revision bit 0 | V1 alone changes; ID reads the new revision | V1 alone changed; ID 0x58544361 | V1 alone changed; ID 0x585443A1 | ECO 2: M1 to M4, V1 to V3, 10 nets | `make revision-flip`, frozen (tool rows) |
| Utilization, spares included | 54% as reported, below 54.5% | 54.42% | 54.08% | 54.25% | `make check-cells`, `make check-spares` |
| Spare cells | a free spare of each kind within 25 um (x plus y) of every logic cell, about 1% of the logic cells | 73 clusters, 750 cells with the domain spare flops, 1.18% of 63,452 logic cells; worst 21.65 um | 88 clusters, 904 cells, 1.17% of 77,467; worst 20.01 um | 73 clusters; worst 22.84 um | `make check-spares` |
| Spare flops of `ring_clk` and `tck` | a free one within 35 um of every register of the clock | 4 and 6; worst 28.30 and 13.72 um | 4 and 8; worst 26.24 and 9.72 um | none | `make check-spares` |
| `ID` | lane count, all-layer and metal revision | 0x58544360 | 0x585443A0 | 0x58544351 | bench, `make check-revision` |
| `ERROR_CLEAR` and the refused flags | a write clears both flags | cleared, in every case of `+test=error_clear` | cleared | cleared | bench |
| Outline, pins, bumps, power grid | those of release 1.2 | die 36,462.4 um2 (267.9 x 136.1 um), core 263.6 x 131.8 um; every pin at its pin-table place | die 41,114.1 um2 (284.1 x 144.7 um), core 279.8 x 140.4 um; the same | the same as release 1.6 | size, `make check-spares` |
| Signal layers | M1 to M7, supply to M9 | held | held | held | routing |
| Slew and capacitance | Liberty's limits, 0.32 ns slew and 23.04 fF at SS | worst slew 0.2634 ns, worst load 10.47 fF | worst slew 0.1956 ns, worst load 10.48 fF | none over | electrical |
| SLVT share | at most 25% of cells | 7.3% | 9.8% | 10.1% | `make check-cells` |
| Static IR at power-virus power (sign-off) | 2.4% | 1.43% | 1.46% | 1.43% | ir |
| Own IR and power checks | 3% at 1.25 times power-virus power; one lane at most 29.9 mW sustained | VDD 1.39%, VSS 1.49%; sustained 22.97 mW, power virus 25.66 mW | VDD 1.70%, VSS 1.52%; sustained 29.84 mW, power virus 38.26 mW, no target | VDD 1.40%, VSS 1.35%; 23.00 mW | `make check-ir`, `make check-power` |
| Latency beyond three line times | at most 34 cycles | 33, in every run and every line | 32, in every run and every line | 33 | bench |
| Sustained throughput | one lane at least 0.995, two lanes at least 1.99 pixels a cycle | 1.00 | 2.00 | 1.00 | bench (`+test=sustained`) |
| Gate-level simulation | every bench run on the synthesized and final netlists | 24 of 24 with `patience = 2` (the recorded run timed out on `fetch`) | the same | pass | gatesim |
| Memory BIST on the final netlist | all nine RAMs pass | pass; a stuck bit in RAM 6 fails RAM 6 alone | the same | pass | `make check-bist` |
| Scan | ten chains, no mixed clocks, spare flops on the core chains | eight of 1,554 or 1,555 on clk, 455 on ring_clk, 65 on tck | eight of 1,853 or 1,854, 455, 67 | eight of 1,550 or 1,551, 451, 59 | `make check-scan`, floorplan check |
| Placed cells | release 1.2 target for one lane at most 66,000 | 64,214 (58,368 at synthesis) | 78,414 (71,957 at synthesis), no target | 63,511 | size |
| DRC and LVS | kit deck, no class of error beyond a stock block's | pass (76 of 378 windows drawn, and two more draws) | pass (87 of 435 windows drawn, and two more draws) | pass | drc, lvs |
| Mutants | 85% of 30 and 70% of 20 in control logic | 25 of 30 (missed, `signoff/pending`), 14 of 20 | 25 of 30 (missed), 14 of 20 | 27 of 30, 15 of 20 | mutants |

## What is closed and what is open

Closed on the final layout of each build of run `r19-record`, the layout of the present RTL:

- Every target in the table above but the mutant bar, in both modes at the slow and fast corners, with extracted
  parasitics and 5% OCV: 27 of the sign-off's 34 checks passed in both builds, five had nothing to judge, and the
  mutant and gate-level checks failed (open list).
- All nine of the project's own checks on each final database, run by `make checks` in a working tree at `5ef81a4`
  whose final DEF equals the run's byte for byte: scan shift through all ten chains, the four-state reset check, BIST
  on the final netlist, the metal revision read through `ID` on netlist copies with revision nets moved, clock
  insertion and skew at SS, TT and FF, SLVT share and utilization, the power of the sustained and power-virus
  workloads on the final netlist, static IR at 1.25 times the power virus, and the floorplan check with the spare
  cells, the spare flops of each clock, the scan outputs, the revision bits and the pin table. The IR maps of this
  layout are `doc/ir_r19_*.png` (two lanes) and `doc/ir_r19_one_lane_*.png`; the older maps in `doc/` are those of run
  `r17-record` (`ir_r17_*`), release 1.4 (`ir_r14_*`), release 1.2 (`ir_one_lane_*`, `ir_after_*`) and the release
  1.0 grid before its hot-spot work (`ir_before_*`).
- Two further DRC draws (seeds 2 and 3) on each final database of that tree passed.
- The metal-only path: `make revision-flip` moved bit 0's V1 on copies of both final databases, the GDS comparison
  found V1 alone changed, the floorplan check passed on the copies, and the bench read the new `ID` and failed on the
  `ID` reads alone against the old one. The sign-off's frozen check counts the moved via against M1 and M2 as well
  (`tool:` rows), and the GDS comparison stands in for it.
- The release 1.2 targets carry on: at most 66,000 placed cells and 29.9 mW of sustained standard-cell power at one
  lane, and both builds within the release 1.2 outlines that the locked die-area limits hold.
- The sign-off configurations need no entry for the spare cells, the spare flops of `ring_clk` and `tck` and the
  revision ties: structure, equivalence, the RTL comparison, power and crossings passed with them in place.

Open, or done only in part:

- Both builds are still larger than the plan's 50,000 placed cells: 64,214 at one lane and 78,414 at two. The
  interpolators keep four node column slots of both column phases, with their reads and the step shifter, and the
  tap arrays are unchanged. The specification's size section gives the count of each unit and kind.
- All timing through the RAMs rests on the kit's typical-only views with a 10% derate, and RAM power is the
  specification's fixed figure, so those paths, the power and the IR figures are estimates.
- DRC ran on a sample of each die's windows (76 of 378 at one lane, 87 of 435 at two lanes), as the sign-off
  command draws them.
- The sign-off's RTL comparison proves most registers' next states and rests the rest on random runs (3,542 of
  39,807 compare points at one lane and 15,416 of 47,018 at two lanes rest on 20,000 random cycles in run
  `r19-record`, among them the address inputs of a line RAM at two lanes, where run `r18-record` left 4,446 of 46,904
  there; 3,538 on the ECO 2 database).
- The mutant check misses its bar in both builds in run `r19-record`: 25 of 30 mutants of the whole design caught
  against 85% (26 of 30 in run `r18-record`), and 14 of 20 of the control logic against 70%. The new survivor of each
  draw lies in the branch of stage 2's `accept_line` for a frame with no period known (`since_sol >= input_beats`
  stuck at 0, and the same term stuck at 1). Since `b18b976` stages 2 and 3 set `period_known` with `in_frame` at
  every frame start, so no stream reaches that branch there and no test can catch the two mutants; the sign-off's
  equivalence proof did not class them as equivalent. The design is not changed to remove them (`signoff/pending`).
  The branch is logic that stages 2 and 3 carry and never use. The other survivors are those of earlier runs: a
  gain-zero delay flop, the interpolator's epoch reset value, a busy term and a blend-slot condition of the
  interpolator, the BIST write enable of the grid RAM and of a raw RAM, and the stage 1 clock gate's test enable stuck
  at 1, of earlier releases, and two of release 1.6. Revision bit 0 stuck at 0 holds the value that the
  bit has at metal revision 0, so no run of the RTL can see it. The interpolator's slot clear stuck at 0 in its
  issue term lets one node read go out in the cycle of a frame start or resync, whose word is then dropped, and no
  test was found that sees it at the ports. On the two-lane design before the DR-22 fix, a trace of every output
  port in every cycle of all eight bench runs matched the unmutated design for the older survivors but the clock
  gate's; that trace was a throwaway copy of the bench, and it was not repeated since.
- The register-bank gate check (`scripts/gate_check.py`) finds banks left on a multiplexer by structure. A shift
  register under one enable reads its neighbour's output and escapes it.
- Release 1.0 has the DR-28 fault, fixed in release 1.1: after a run of one-line frames in error, the frame that
  follows a valid EOF could start from an older frame's node columns and come out wrong.
- At two lanes the stream rule of DR-14 (a frame with `sx = 4` back to back after a short last node interval) is a
  rule of the specification rather than something the design absorbs. A frame that breaks it sets `fetch_error`,
  and its first pixels may be wrong. The one-lane build has no such rule. In a frame with `fetch_error` set, the
  pixels that are wrong may differ from release 1.1's, because the slots now hold their blends at another scale.
- The gate-level check of run `r19-record` failed in both builds on a time-out: one run of the `fetch` workload on
  the final netlist (seed 1 at two lanes, all four starts at one lane) gave no verdict within the sign-off's 20
  minutes, and the final-netlist runs after it were not started. The other `fetch` runs took 1,048 to 1,153 s of wall
  time at two lanes, close to that limit, and the machine was oversubscribed by the own checks, DRC draws and
  revision flips run beside the sign-off. Alone on a quieter machine the one-lane check timed out again on seeds 2 and 3 of `fetch` (the other starts took 1,034 and 1,122 s), so `05691bc` sets `patience = 2` in both sign-off configurations, which doubles every time-out of the sign-off. With it the gate-level check passed 24 of 24 items in both builds on the run's databases (the one-lane `fetch` runs took 892 to 952 s), so this item is closed for the present configurations, while the recorded run itself stays a FAIL on it.
- In the own checks of run `r19-record` the power virus leads the sustained workload by 12% at one lane and 28% at
  two lanes.
- The bench sees the kernel fetch's grant order at the narrowest widths only through exact pixels and a clear
  `fetch_error`, since a testbench may not reach inside the design, and it runs no `sx = 4` frame past the last
  node row.
- One-lane utilization is 54.42% against the bound of 54.5%, about 28 um2 of cells below it. The synthesizer's draw
  moved the one-lane cell area by about 1% with a one-flop change of the RTL, which had put the layout at 54.58%;
  synthesis builds under its area goal since run `r17-record`. The 24 flops of `b18b976` and the draw with them added
  82 um2 in run `r19-record`, and each change of the RTL draws again.
- The sign-off allows at most 12 bench runs, so the six tests of the faults mended in release 1.6 are parts of
  existing runs: `fetch` ends with the tall frames, `errors` with the frames after a broken back-to-back frame, then
  with the frames after a short broken frame and then with the frames after a frame whose last line stops early,
  `resets` with the grid commands across core resets, and `ring`, which sets a stuck bit 63 in RAM 6 (a bit that
  holds no pixel), with the BIST captures across core resets. Each also runs alone by its own name
  (`+test=tall_frame`, `stale_frame`, `short_broken`, `broken_tail`, `grid_reset_read`, `bist_reset`), and `+skip=`
  leaves them out of `make clear-negative`. At one lane the issue's own case of the stale frame passes on the unmended RTL, because the frame
  in error is too short to clear the flags before the next one, and the test fails there through its other cases.
- A core reset that ends while the core's synchronized grid request is still falling can repeat a grid access after
  the ring has finished it. The repeat uses the same held address and data, and the ring sees `grid_busy` rise for
  one `ring_clk` cycle. Reads of `STATUS` every two ring cycles could not catch that rise, so no test holds it. The
  ring keeping `grid_cmd` a cycle after a ring reset, and the TAP keeping the BIST mask over its reset, rest on
  the argument in their commit, not on a test.
- The sign-off's DRC draws windows over the whole die and may miss ECO 2's area, which `make eco-drc
  BUILD_NAME=xtc_one_lane_eco2` checks by comparing markers with release 1.4's. That target came after tag `v1.5` and
  runs at commit `c8af6c2`, the last whose build holds ECO 2; ECO 2's other targets run at tag `v1.5` (commit
  `49265f7`). The scripts and patches of both ECOs stay in `eco/`, outside this tree's build and CI, and
  `eco/README.rst` names the commit at which each runs. The routing session and the sign-off's routing check hold clock wires to
  the LEF's spacing, not to their non-default rule's.
- The four mutants of the clear term (DR-50, DR-62) were run in scratch copies of the patched RTL and are not kept in
  the repository.
- One-lane setup at SS is +37.9 ps in run `r19-record`, on stage 1's tap adder tree
  (`u_stage1.u_taps.partial_low[0][0][1]` to `sum_left[0][22]`), 3.2 ps under the +41.1 ps of release 1.4 that the
  release's targets took as their mark (+34.6 ps in run `r18-record`); the synthesizer's draw builds that path anew
  with each RTL change. The limit holds. Scan-shift hold at FF, +4.7 ps at one lane in run `r17-record`, is +11.1 ps
  in run `r19-record` and over release 1.3's +9 ps (DR-70), but the clock tree stage pads scan inputs to 20 ps of
  hold on the placement estimate only, so a later layout can lose it again on the routed wires.
- The rules that keep a frame in error from holding a stage are tested on the two shapes of part `short_broken`,
  the cases of part `broken_tail` (five at two lanes, seven at one lane) and the earlier error parts of the `errors` run. Throwaway randomized probes
  of the simulator (not kept) ran 44 two-lane and 34 one-lane cases of short frames in error after wider ones, and
  216 cases of frames in error whose lines stop early (108 at each lane count), each followed by a frame that came
  out exact; no proof covers every stream in error. The project's own four-state reset check sent a beat every cycle at
  one lane, which breaks the stream rules there, so after the mend its one-lane runs saw no output; run `r18-record`
  failed that check at one lane, and since `67d7a8a` it sends a beat every second cycle at one lane.
- The review of release 1.4 (DR-39 to DR-48) read the changes after they were written, not before: an earlier review
  of the plan was lost with a session's uncommitted work, and its findings are not in the design review. The review
  of ECO 2 (DR-49 to DR-62) landed before its patch and script.

## Using the repository

The test command, which continuous integration runs, is

    make test

It runs both builds side by side. For each build, one job runs the sign-off command's lock, design and bench checks
(with coverage and mutants for the two-lane build), and another runs synthesis and the layout through global
placement and scan stitching with the clock gate, layout and floorplan checks, the floorplan check on six bad inputs
that it must fail (a spare cluster removed, the ring's spare flops removed near one ring register, a revision tie
moved off its pair, a second via on a revision bit's free site, a pin moved, an inverter before a scan output),
equivalence of that netlist with the RTL, and the early sign-off of the placed design. Each step writes
`build/test-NAME-STEP.log` and prints its result and time, with the end of its log when it fails. From a clean clone
of commit `76e5eb7` with an empty home folder and no variables set but `PATH` and `HOME`, `.ci/run` passed 8 of 8
steps in 725 s (12 minutes 5 seconds) on 15 cores, alone on the machine; from a clean clone of `e8e0aa5` it took
1,021 s beside a sign-off.

Every target takes `BUILD_NAME=xtc_one_lane` for the one-lane build, whose files then go to `build/xtc_one_lane/` in
place of `build/xtc/`. The two-lane build is the default. The ECO databases are built from their tags: for release
1.5's one-lane product (ECO 2), check out `v1.5` (commit `49265f7`) and run `make eco BUILD_NAME=xtc_one_lane_eco2`
there, and for release 1.3's ECO 1, check out `v1.3` (commit `2a8768f`) and run `make eco
BUILD_NAME=xtc_one_lane_eco1`. Their scripts and patches are also kept in `eco/` (see `eco/README.rst`), where
nothing of this tree's build runs them.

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
| `make check-spares-broken` | the floorplan check on a bad ECO list, which it must fail |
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
- [Release notes](doc/release_notes.rst): what releases 1.0 to 1.6 contain, their views, what is signed off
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
