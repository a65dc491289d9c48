Ophiuroid-XTC release notes
===========================

Release 1.0
-----------

Release 1.0 is the two-lane build of level ``xtc``: the crosstalk-correction block at two pixels a cycle, with three
correction stages, the kernel fetch from the 16 x 12 calibration grid, the register-ring client, memory BIST behind
the TAP, full scan and clock gating, and the nine RAM macros, in ASAP7 at 1.06 GHz at SS. The release commit and the
run that signed it off are named in the README.

The release contains the RTL, the reference model and the testbench, the constraints of the function and scan
shift modes, the layout scripts from synthesis to GDS and the ECO stage, the sign-off configuration with the locked
limits, the project's own checks, and the documents: the specification, the interface with the register-ring map,
the integration notes with the physical and timing hand-off, and the design review.

Hand-off views
~~~~~~~~~~~~~~

Build the views from a clean checkout with

.. code-block:: text

   make views

which runs the whole layout first if it has not run. The views land in ``build/xtc/views/``: the GDS
(``xtc.gds``), the final netlist (``xtc.v``), the LEF abstract (``xtc.lef``), Liberty at SS, TT and FF
(``xtc_SS.lib``, ``xtc_TT.lib``, ``xtc_FF.lib``), the parasitics (``xtc.spef``) and the SDC of both modes
(``xtc_func.sdc``, ``xtc_shift.sdc``). The integration notes list what each view leaves out. The IR maps from
before and after the hot-spot work are ``doc/ir_before_VDD.png``, ``doc/ir_before_VSS.png``,
``doc/ir_after_VDD.png`` and ``doc/ir_after_VSS.png``.

What is signed off
~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout rebuilds the layout and views, runs the whole sign-off with the release
bars, in which nothing may be open, and then the project's own checks on the final database. For release 1.0 it
gave SIGNOFF PASS, and the own checks passed: scan shift through all ten chains, the four-state reset check, BIST
on the final netlist, clock insertion and skew at each corner, the SLVT share and utilization, the power virus
against the sustained workload, and static IR at 1.25 times the power virus. The README's table gives each figure
with the run that made it.

What is open
~~~~~~~~~~~~

- The design is about 1.8 times the plan's size: 90,164 cells at synthesis and 96,283 placed against about 50,000
  planned. The locked limit of 100,000 cells holds.
- The one-lane build does not elaborate, because the window packs two pixel pairs into a RAM word, so its cell
  count has never been made.
- Timing, power and IR through the RAMs rest on the kit's typical-only views and the fixed RAM powers, so those
  figures are estimates.
- DRC ran on a sample of 96 of the die's 480 windows, as the sign-off command draws them.
- Three mutants of the whole design and five of its control logic survive the bench. The bars hold, and the README
  says what each survivor changes.
- A fault found after the release run: after a run of one-line frames in error, the frame that follows a valid EOF
  can start from the node columns of an older frame, because the interpolator's line-0 check compares only the line
  number. That frame then comes out wrong from its first lines, with ``fetch_error`` set (``W = 256`` lines of 127
  beats at ``L = 127``, then a frame that keeps the rules, gave 38 pixels of line 0 off by one). The specification
  promises that frame exact, so release 1.0 breaks its promise in this case. A stream that keeps the rules is not
  affected.
