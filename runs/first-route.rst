first-route
===========

The first route ran on the tree of clock-tree-modes with the kit's usual global-route derating of 25% on M2 to M7.
Global routing removed its overflow in three extra rounds, and all layers stayed under 25% of their derated
capacity. The tightest place lies in stage 1's upper half:

===========================================  =========================
Global route                                 first-route
===========================================  =========================
overflow of the first routes                 3,536 tracks on 1,996 edges
overflow after the extra rounds              1 track on 1 edge
usage of all layers                          17.7%
tightest area                                (84.4, 110.6) um, 94%
===========================================  =========================

The router's own lines are kept with the tool notes, in ``tools/log_excerpts.rst``.

Timing on the global routes read setup +16.1 ps and hold -5.9 ps before repair, and +14.1 ps and +10.6 ps after
it, so detailed routing was started. It ended with no violation after six rounds (8,320 in the first), and the
antenna check found nothing, since the kit's technology LEF has no antenna rules.

The fill stage then stopped on ``DPL-0050 No fillers found for SLVTN``: a gap takes the threshold implant of the
cells beside it, so the RVT fillers alone cannot close a gap between SLVT cells. The fill list now holds the
FILLER and FILLERxp5 cells of all three flavours, and the same layout, routed again with it, filled every row.
Its extracted figures are in the table.

A query of the routed database for ports whose nets meet anything but buffers and inverters found 18 that sign-off's
electrical check would fail: ``ring_in_valid``, ``ring_node_id[3:0]``, ``tdi``, ``tms`` and the ten ``scan_out``
ports, which the scan stitch drives from its AND gates. The placement stage now runs ``buffer_ports`` and then
gives each port that still meets other cells a buffer of its own; ``buffer_ports`` skips the scan outputs because
the functional mode holds them at 0. That layout is the run port-buffers.

==================================  =====================
Figure                              first-route
==================================  =====================
global route overflow               0
detailed route violations           0
antenna violations                  0
wire length                         636,320 um
setup WNS, SS, extracted            +17.6 ps
hold WNS, FF, extracted             +8.1 ps
utilization                         49%
==================================  =====================

Not run on this layout: the views and sign-off, which waited for the port buffers.
