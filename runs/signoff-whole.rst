signoff-whole
=============

The whole sign-off ran once on the final database of outline-54, from a frozen copy of its synthesized netlist,
final DEF and GDS, with the configuration of commit ``c529646`` (the same RTL, constraints and flow settings as the
layout) and ``--record``. Every check passed or had nothing to judge:

::

    PASS  lock, design, size, structure, bench, crossings, coverage, equiv, gatesim, rtl
    PASS  placement, macros, grid, routing, power, ir, drc, lvs
    PASS  parasitics, electrical, slack, corners, clocks, sdc, constrained, exceptions, mutants, goals
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
          note: not a full proof: 15456 of 47077 compare points rest on 20000 random cycles (rtl)
          note: the deck ran on 96 of the die's 480 windows; --seed draws others (drc)
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xtc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it recorded are in ``runs/signoff.csv``. The run took 60 minutes on 6 cores. A first attempt at the
same run, started beside a second whole run by mistake, was ended by the machine running out of memory after six
minutes; one whole run at a time fits.

=====================================  =================
Figure                                 signoff-whole
=====================================  =================
setup slack, worst mode and corner     +28.0 ps
hold slack, worst mode and corner      +9.6 ps
static IR at power-virus power         1.24% (limit 2.4%)
power at the power virus (TT)          58.8 mW, 33.8 mW of it the RAMs' fixed figures
cells at synthesis                     89,787
core area, cell area                   43,005 um2, 14,616 um2
wire length                            613,499 um
=====================================  =================

Not part of this run: the project's own checks, which ran on the same database in outline-54 and all passed. The
run judged the frozen copy rather than a layout rebuilt by ``make signoff`` from a clean checkout.
