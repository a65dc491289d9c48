signoff-review
==============

``make signoff`` ran twice from a clean clone, each time rebuilding synthesis, every layout stage, the GDS and the
views, then the whole sign-off and the project's own checks on the final database.

The first run (``signoff-clean-1``) took commit ``e4eb236``, with the BIST and input-opening changes but before the
stream-error recovery fix. Its clone had no lock to compare against, so lock was not applicable. Every other check
passed except record, because the changes had moved the recorded figures:

::

    FAIL  record       15 of 19 items passed, 0 s
            fail excepted_endpoints: 2581, recorded as 2574 (within 0.02)
            fail exceptions: 23, recorded as 22 (within 0.02)
            fail max_delays_ns: 5.886, recorded as 0.943 (within 0.0189)
            fail wire_length_um: 5.9821e+05, recorded as 6.135e+05 (within 1.23e+04)
    SIGNOFF FAIL xtc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The new exception is the shift mode's bound on ``trst_n`` into the core's synchronizer, 4,943 ps. The project's
own checks passed 7 of 7 on that layout.

The second run (``signoff-review``) took commit ``0f85d77``, the sources of the final layout, in a clone beside the
lock, with ``SIGNOFF_OPTIONS=--record``. It rebuilt the same synthesized netlist and final DEF as the working
checkout, and every check passed or had nothing to judge:

::

    PASS  lock, design, size, structure, crossings, equiv, lvs, coverage, grid, bench, macros, placement
    PASS  electrical, parasitics, slack, corners, power, exceptions, constrained, clocks, sdc, gatesim, ir
    PASS  routing, rtl, drc, mutants, goals
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
          note: not a full proof: 4747 of 47122 compare points rest on 20000 random cycles (rtl)
          note: the deck ran on 96 of the die's 480 windows; --seed draws others (drc)
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xtc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record wrote the new figures to ``runs/signoff.csv``. The sign-off part took 59 minutes with four jobs.

=====================================  ========================  ========================
Figure                                 signoff-whole             signoff-review
=====================================  ========================  ========================
cells at synthesis                     89,787                    90,164
cell area, utilization                 14,616 um2, 53.9%         14,586 um2, 53.8%
setup slack, func SS / TT / FF         +28.0 / +283.6 / +391.1   +26.6 / +283.1 / +343.2 ps
hold slack, func SS / TT / FF          +30.5 / +18.7 / +9.6      +30.9 / +18.2 / +10.1 ps
setup slack shift SS, hold shift FF    +463 ps, +9.6 ps          +439 ps, +10.1 ps
clock latency / skew at SS             214 / 18.2 ps             215 / 19.9 ps
port skew                              6.4 ps                    8.5 ps
static IR at power-virus power         1.24%                     1.22%
power at the power virus (TT)          58.8 mW                   58.7 mW, 33.8 mW of it RAMs
wire length                            613,499 um                603,603 um
DRC violations (96 windows)            0                         0
=====================================  ========================  ========================

All timing through the RAMs rests on their typical-only views with a 10% derate, and RAM power is the
specification's fixed figure, so those paths, the power and the IR figures are estimates. DRC ran on 96 of the
die's 480 windows.
