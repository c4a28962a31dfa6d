.. ======================================================================
.. r27_top_stream_tree.rst
.. Top tree stage with the spine's point in the constraints
.. ======================================================================

R27: top tree stage timed against the chip spine's point
========================================================

The stream ports of R26 missed the 600 ps neighbour of DR-14 by 71.2 ps
(input setup at SS) and 75.0 ps (output hold at FF), with the engine's
mean arrival at 429.8 ps. R17 had brought the tree stage to -46.3 and
-8.5 ps with a delayed trunk and a later branch for the stream output
registers, and left two causes open: the ``m_axis_tready`` path into the
egress beat counter, about 50 ps too slow, and the shortest output
paths, about 10 ps too fast. Neither could be fixed by repair, because
the implementation constraints timed the ports only against the
engine's own mean.

The top's tree stage now carries both parts (commit f71952f):

* the trunk delay and the output-register branches of R17, unchanged;
* once the tree is built, the implementation constraints create a
  virtual clock ``spine`` with a 600 ps source latency and set the
  stream budgets against it as well (500 ps in, 450 ps out). The
  outputs' hold keeps 230 ps of the 600, which puts the neighbour at
  370 ps at FF, 600 ps scaled by the engine tree's FF-to-SS ratio
  (0.61 in R26). Sign-off's mode files do not see it, and neither does
  a views session.

A first form gave the same ports a second set of delays on ``clk``
itself with ``-add_delay``. OpenSTA keeps one input delay per pin and
clock edge, so the ideal-edge values replaced the mean-referenced
budgets: the stage read -547.5 ps hold at the stream input registers and
-89.5 ps setup at the outputs, and inserted 3 hold buffers. The virtual
clock keeps the two sets apart.

1. Runs
-------

Both runs started from the scan-stitched top of the main build (the
placement of R21) with the views of the R25 partition, written again
with the input slew limit of commit b407e93. Each ran ``make -o
place-top cts-top FLOW_CORES=3`` in a build folder of its own, the
reference on the flow of commit b4fed8d. ``make ports-600ps`` and
``make timing-clock TIMING_TOP_STAGE=cts`` (flat, the top's wires
estimated, the partition's final database of R25) were run on each.

===========================================  ==========  ==========
Figure, tree stage                           reference   R27
===========================================  ==========  ==========
trunk delay buffers                          0           3
partition pins, late at SS (ps)              197.4       292.2
top register branches, SS late means (ps)    455 to 462  544 to 563
stream output branch, SS late mean (ps)      n/a         565.2
stage setup WNS after repair (ps)            +0.9        +1.5
hold buffers inserted                        1,799       2,902
ports-600ps engine mean, SS / FF (ps)        433.3 /     526.1 /
                                             267.6       316.3
ports-600ps input setup at SS (ps)           -132.6      +9.4
ports-600ps input hold at FF (ps)            +134.3      +78.8
ports-600ps output setup at SS (ps)          +539.0      +396.7
ports-600ps output hold at FF (ps)           -71.4       +20.5
flat setup / hold WNS at SS (ps)             -17.5 /     -48.3 /
                                             +13.5       +22.7
flat setup / hold WNS at FF (ps)             +243.1 /    +237.8 /
                                             +4.8        +4.8
flat insertion at SS / FF (ps)               495.3 /     590.6 /
                                             313.7       365.1
flat skew at SS / FF (ps)                    141.7 /     151.9 /
                                             82.9        88.2
===========================================  ==========  ==========

2. Findings
-----------

At the tree stage ``make ports-600ps`` is clean for the first time. The
cost is 1,103 hold buffers more. Where they stand was not traced; R17
found the paths between the egress queue and the later output registers
and their scan paths to take most of its 782 extra buffers.

The flat setup miss at SS grows from -17.5 to -48.3 ps. Its worst path
is the one that R26's swap round had to close, from
``u_reset_pipeline.rst_n_out[0]`` (clocked at 556.3 ps) into
``u_part2/u_update.out_tag[0][4]``, a register among the earliest of
the partition (481.8 ps with the early derate). The top's branches sit
15 to 22 ps above their target of 540.3 ps, against 10 to 17 ps in the
reference. The partition of R25 spreads its registers over about 90 ps;
the partition built by the flow's own tree (commit dcbcf63, histogram
284.0 to 326.8 ps at the tree stage of the clean-checkout run) spreads
them over 42.8 ps, which moves such early registers by about 40 ps.

At the tree stage 418 of the 892 partition input pins have an edge over
120 ps at SS, the worst ``u_part3/rsp_data[6]`` at 318.5 ps, none over
the 320 ps limit that the views now carry.

3. Not run
----------

The tree was not routed, and no sign-off run was made on it. Flat
timing used estimated top wires. The ``clocks`` check of sign-off,
which holds the port registers within 55.6 ps of the mean, was not run:
the output branch's latest register is 50.7 ps after the engine's mean
at SS. The top will be built on the partition of the flow's own tree,
and its routed figures will decide the trunk ceiling of 590 ps and the
230 ps hold share.
