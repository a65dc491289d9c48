clock-tree-modes
================

The first tree was repaired in the functional mode alone. Read with the shift constraints, the same database
missed hold in shift mode at both corners, on the paths that the functional mode does not time: the reset pins
into the first synchronizer stages and the scan inputs into the first flop of each chain.

::

    u_reset_core.u_sync.sync_q[0]$_DFF_P_/D   (SDFHx1)  261.63  222.50  -39.13 (VIOLATED)
    u_mbist.check_q$_DFF_P_/SI                 (SDFHx1)  259.82  226.64  -33.19 (VIOLATED)
    u_reset_ring.u_sync.sync_q[0]$_DFF_P_/D   (SDFHx1)  136.46  112.24  -24.22 (VIOLATED)
    u_reset_tap.u_sync.sync_q[0]$_DFF_P_/SI   (SDFHx1)   98.98   73.23  -25.75 (VIOLATED)
    shift hold TNS                                                        -204.1

From the tree on, every stage reads both modes: the functional constraints at the slow and fast corners, and
the shift constraints in two scenes of their own, so that one hold repair covers all four. The SDC is read again
after the tree with ``clock_tree_built`` set, so the port budgets count from the tree's mean arrival. The clock
nets above the leaves, the trunk from the ``clk`` pin on the north edge to the root buffer near the core centre
among them, are held to M6 and M7 by the clock layer range, and the leaf nets take the signal layers.

The RAM clock pins hang on the leaf nets of their nearest registers. They arrive after the registers' mean,
because each carries its own pin load and up to 20 um of wire from the leaf buffer, which makes the 50 ps hold of
the RAM inputs harder. Before hold repair 359 of the 858 RAM input pins missed hold (worst -31.0 ps, which includes
the RAM's own 50 ps). Repair met all of them with 54 buffers on RAM input nets (4.5 um2). The whole hold repair
after the tree added 1,573 buffers (931 BUFx2, 642 BUFx4, 133 um2, 0.9% of the cell area). The early RAM clock
tap of the plan was therefore not needed.

==========================================  ================  ================
Figure                                      first-tree        clock-tree-modes
==========================================  ================  ================
clk insertion at SS (registers)             228 to 243 ps     212.5 to 240.6 ps
clk insertion at FF (registers)             ..                127.9 to 148.3 ps
clk skew at SS, FF (registers)              15 ps, ..         28.0 ps, 20.4 ps
RAM clock pins from the mean, SS            ..                +21.8 to +47.5 ps
setup WNS, func SS                          +16.3 ps          +20.4 ps
hold WNS, func SS / FF                      +10.1 ps          +28.3 / +10.0 ps
hold WNS, shift SS / FF                     -39.1 / -31.3 ps  +18.6 / +10.0 ps
hold buffers                                1,989             1,573
==========================================  ================  ================

Insertion and skew are measured by ``make clock-skew`` over the core clock's rising-edge registers, midway between
the early and late arrival, with placement estimates. The tree builder's own figure (12.3 ps of skew) leaves out
the hold buffers and the RAM loads added after it.
