.. ======================================================================
.. r20_partition_eco.rst
.. Partition ECO rounds with local rerouting
.. ======================================================================

R20: partition ECO on the routed database of R18
================================================

R18 missed one clock pin at TT (``u_update.response_tag[1]``, 78.6 ps
against 60 ps), and its ECO stage was stopped because the detailed
router reworked the whole partition for 21 changed nets. This run takes
R18's routed database (``5_route.odb``, RTL 2941335) through both ECO
rounds with the local reroute, then finishes it. Stages ran by ``make`` on 7 threads
in a build folder of their own, and the results were copied into the
main build folder for sign-off.

1. Cause of the clock pin miss
------------------------------

The tree builder left the register on ``clknet_2_1_0_clk_regs``, a
branch net that also drives eight register leaf buffers, three memory
leaf buffers and a 12 fF dummy load (54 to 64 fF in all, BUFx8 driver).
The slew at the driver's output was already 75.0 ps at TT. A Vt swap of
the driver reached 71.0 ps, and a swap of the dummy load changed less
than 1 ps, so no footprint-preserving swap closes it. The first ECO
round, as written, moved the branch buffer 26.1 um toward the centre of
its loads, and the pin stayed over the limit.

The round now moves a register found on a branch net to the nearest
register leaf below that net. Here the register joined
``clknet_leaf_3_clk_regs``, two nets were routed again, and no clock pin
is over 60 ps at TT in the round's own session.

2. Local rerouting
------------------

Each round marks the nets whose pins changed, the nets of changed cells
and of their row neighbours, and holds every other net as a special net
carrying its own shapes while the detailed router runs, then gives back
each held net its wire and guides. The router skips its corner-spacing
check against special nets, so after each attempt its own check runs
over 20 um tiles around the rerouted wires, and a held net found too
close joins the rerouted set for the next attempt.

Two faults of the first version were found on this run and fixed:

* The resizer's undo of a rejected move rebuilt five scan-in port nets
  (``port_buffer4254`` to ``port_buffer4258``) under their old names and
  pins but without their wires. They were held unrouted, sign-off's LVS
  found them open, and ``make check-eco-wires-partition`` failed on
  them. Each net that had a wire and has none is now routed again.
* Without the spacing check, sign-off found 3 corner-spacing markers on
  M2 and 8 on M3 between rerouted and held wires (``routing``), and the
  deck 2 M2.S.6 and 4 M3.S.6 markers (``drc``).

A violation against a held wire cannot be repaired by the router, which
then ran all of its 64 passes. The passes are now bounded to 12.

3. Results
----------

The finished partition that sign-off read, and that the top of R21
contains, came from the rounds of commit 805008a: local rerouting with
the lost-wire repair but before the spacing check. Its figures are
listed below (``excerpts/r20_partition_signoff.txt``).

=================================  ==============================================
Figure                             Result
=================================  ==============================================
round 1 (clock branch)             2 nets rerouted, 0 violations, 537 s
round 2 (setup and hold)           2 hold buffers, 40 nets rerouted (5 that lost
                                   their wires), 0 violations, 767 s
held wiring, both rounds           identical (``make check-eco-wires-partition``,
                                   43,876 and 43,840 held nets)
sign-off setup / hold              +36.7 ps / +2.9 ps, every mode and corner
clock slew at TT                   no pin over 60 ps (R18: 78.6 ps)
LVS, equivalence, gate-level bench pass (gatesim 24 of 24)
power / IR                         40.1 mW / pass
routing, drc                       fail: 3 M2 and 8 M3 corner-spacing markers
                                   (router check), 2 M2.S.6 and 4 M3.S.6 (deck)
verdict                            SIGNOFF FAIL, 24 passed; failed: routing, drc,
                                   and clocks and record on their pending rows
=================================  ==============================================

The clocks and record items failed only because their pending rows no
longer matched a miss, and both rows are removed. The run wrote its
figures to ``runs/signoff.csv`` (``--record``).

The same rounds with the spacing check (commit 0323d3a) were run next.
Round 1 needed one attempt. Round 2 rerouted 40, 50, 57 and 65 nets in
four attempts, each ending with 0 router violations, but every
attempt's check found new held nets beside the rerouted wires (10, 7,
8, then 83), and the round stopped with an error after its fourth
attempt (3,251 s). Each attempt routes the whole rerouted set again, so
new neighbours appear each time. The spacing check must instead keep
the wires that passed and reroute only the nets at each marker. Until
then the partition's routing and drc items stay open.

4. Not done
-----------

No sign-off run on a partition finished with the spacing check; the
partition's clock tree of commit dcbcf63 (42.8 ps of estimated skew at
its tree stage) was not routed in this session.
