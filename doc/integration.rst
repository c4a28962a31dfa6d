.. ======================================================================
.. integration.rst
.. Notes for placing sptrsv_engine in the chip
.. ======================================================================

=============================================
Sparse Triangular-Solve Engine: Integration
=============================================

1 Block
=======

``sptrsv_engine`` is a hard block of about 429 by 274 um in ASAP7 with its
own power grid up to M9. The accelerator places 16 of them. Each one
abuts a host-interface neighbour on its south edge, which carries both
streams, and takes its test pins from the west edge. Ports and packets are
given in *Sparse Triangular-Solve Engine: Interface*, and the design in
*Sparse Triangular-Solve Engine: Specification*.

2 Clocks and resets
===================

The chip's clock spine delivers ``clk`` to the block pin so that the
block's registers are clocked 600 ps after that pin, the same figure as
for its neighbours. The block's own tree must reach every register within
that insertion, with a skew within 100 ps. It is not yet built. ``tck`` is asynchronous to ``clk`` and runs at up to
25 MHz.

``rst_n`` and ``trst_n`` are asynchronous at the pins and may be driven by
the chip's reset controller without synchronizing. The minimum lengths
are 16 ``clk`` cycles for ``rst_n`` and 2 ``tck`` periods for ``trst_n``.

3 Port timing
=============

The budgets below are those the block is signed off with. The stream
budgets count from the block's mean clock arrival.

==========================  =========================  ========================
Ports                       Input delay                Output delay
==========================  =========================  ========================
``s_axis_*``, ``m_axis_*``  500 ps                     450 ps
``scan_*``, ``test_mode``   4 ns in shift mode         4 ns in shift mode
``tdi``, ``tms``, ``tdo``   40% of the TCK period      40% of the TCK period
==========================  =========================  ========================

The drivers assumed at the inputs are BUFx4 cells, and the loads 5 fF on
the streams and 10 fF on test pins.

4 Test
======

The TAP is an IEEE 1149.1 TAP with a 4-bit instruction register, meant to
be daisy-chained with the chip's other TAPs. Its instructions, the wrapper
instructions of the four partitions, the 40 scan chains and the memory
BIST procedure are given in *Sparse Triangular-Solve Engine: Test
Description*. ``scan_en`` and ``test_mode`` must be low in functional use.

5 Power
=======

The grid is an M7, M8 and M9 mesh, to be fed from bumps on a 50 um pitch
for each rail, with VDD and VSS offset by 25 um. The block's share of the
static drop is 2.0% at the sustained-solve power, and each partition's
0.4%. M8 and M9 carry power only, and signals are routed up to M7.

6 Status of the views
=====================

The top is placed and its clock tree built against views of the
partition written after the partition's clock tree, one corner per
session, so that the tree builder sees the partition's internal
latency. The hand-off views of the routed partition (abstract LEF,
Liberty at the slow and fast corners, netlist, constraints and GDS) are
written by ``make handoff-partition`` from the routed database and its
extracted parasitics, again one corner per session, and are the views
that sign-off reads at the top.

Macro origins are chosen so that the macros' M4 pins fall on the
engine's M4 tracks (0.048 um pitch, 0.012 um offset). A partition placed
half a pitch off them leaves pins that the router cannot reach.
