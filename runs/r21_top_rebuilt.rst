.. ======================================================================
.. r21_top_rebuilt.rst
.. Top rebuilt on the finished partition's views
.. ======================================================================

R21: top rebuilt on the finished partition's views
==================================================

The top was placed, clocked and routed again on the RTL of commit
2941335, from its floorplan on, with the stage scripts of commit b2d932d.
Every stage read the finished partition's hand-off views of R18
(abstract with its obstructions widened to the outline, Liberty at SS
and FF), in place of the clock-tree stage's views of R19. The finish
and sign-off read the partition of R20, whose ECO rounds moved one
register to another clock leaf and added hold buffers, and whose views
were written again from its finished database. Stages ran by ``make``
on 8 threads.

1. Build
--------

The stage times and the main figures are listed below.

=========================  ==========  ===============================================
Stage                      Time        Figures
=========================  ==========  ===============================================
floorplan to placement     597 s       49,398 instances, density 0.62
clock tree                 553 s       target 441.2 ps at SS (R19: 477.2 ps), top
                                       registers 437.1 to 471.3 ps, partition pins
                                       170.7 to 198.2 ps
global and detailed route  8,435 s     no overflow, 0 violations after 7 passes
=========================  ==========  ===============================================

The tree's target fell by 36 ps, because the finished partition's
latest register is 40.7 ps earlier than its clock-tree view said. The
partitions' clock pins are 27.5 ps apart, against about 10 ps planned,
and the block's estimated skew at the tree stage is 117.6 ps (rise).

2. Repair at global route
-------------------------

The top's repair margins were raised from R19's extracted-to-estimated
differences: slew 30% (R19: up to 41% more slew on nets into partition
pins), setup 30 ps (R19: 26.5 ps lost) and hold 18 ps (R19: 8.5 ps
lost). The figures are listed below, in the implementation constraints.

==========================================  ===========  ===========
Figure                                      setup (ps)   hold (ps)
==========================================  ===========  ===========
global route, before repair, estimated      -14.4        -20.1
after setup repair, estimated               +30.0        n/a
after hold repair, estimated                +3.6         +7.1
detailed route, extracted                   -11.4        -3.6
==========================================  ===========  ===========

The slew margin worked: 76 nets were repaired at global route, and the
extracted database has one slew miss in the stage's session (R19: 17
at sign-off). The hold margin did not. Hold repair found 2,164
endpoints under 18 ps and inserted 2,107 buffers (R19, at 12 ps: 142),
which took setup from +30.0 to +3.6 ps before detailed routing and
still left hold at -3.6 ps once extracted. The next build returns the
top's hold margin to 12 ps.

3. Setup and hold round
-----------------------

The top's new setup round (``make eco-setup-top``) repaired 3 slew
misses, resized 40 cells (Vt swaps) and added one hold buffer, and
marked 566 nets for local rerouting with their row neighbours. The
router's first attempt ended its 12 passes with 4 violations against
held wires, and the spacing check then found 147 held nets too close
to rerouted wires (713 nets in the second attempt). Each attempt took
about 20 minutes, and the round was stopped in its second attempt to
leave time for sign-off. The top was finished from the routed database
(``TOP_ROUTED=build/sptrsv_engine/5_route.odb``).

4. Sign-off and checks
----------------------

Sign-off ran in two parts at once: every check but DRC, mutants and
coverage (which CI runs on the same RTL), and DRC with LVS under an
``--out`` of their own (``excerpts/r21_top_signoff.txt``). The main
results are listed below.

=================================  ==============================================
Check                              Result
=================================  ==============================================
macros                             pass on the finished partition's abstract (the
                                   failure is only the pending row, now removed)
clocks                             32 of 32
setup at SS                        -11.4 ps, 3 endpoints (R19: -24.1 ps, 1)
hold at FF                         -3.6 ps, 1 endpoint (R19: -2.7 ps, 5)
slew at SS                         1 pin, 0.340 ns (R19: 17 pins, 0.406 ns)
power                              214.7 mW, the partitions counted by their own
                                   run through ``levels``
IR                                 VSS 2.0104% against 2.0% (fail), VDD 1.7843%
levels                             open: the partition's run of R20 fails
bench, gatesim, equiv, routing     pass (gatesim 24 of 24)
LVS                                pass
DRC                                fail: 2 M2.S.6 and 3 M3.S.6 corner-spacing
                                   markers (5,303 s)
verdict (first part)               SIGNOFF FAIL, 19 passed; failed: macros (row),
                                   ir; open: slack, electrical, levels
=================================  ==============================================

The power of R19's partial run (54.4 mW) left out the partitions, whose
Liberty views carry no power. Sign-off adds each copy's power from its
own run only through the ``levels`` check, which that run did not
include. With it the top reads 214.7 mW, and the IR drop rises with it.

The project's checks on the final databases of R20 and R21 gave:

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
``make timing-flat``, func, SS         setup -11.4 ps, hold +9.5 ps, insertion 492.8 ps,
                                       skew 144.0 ps (R19: 182.9 ps)
``make timing-flat``, func, FF         setup +250.2 ps, hold -3.6 ps, insertion 314.6 ps,
                                       skew 87.2 ps
``make timing-flat``, shift, SS / FF   hold +24.6 ps / +5.0 ps, skew 108.3 ps at SS
``make ports-600ps``                   input setup -109.0 ps (SS), output hold -74.8 ps
                                       (FF), engine mean arrival 428.3 ps at SS
``make check-chains``                  PASS, longest chain 103.8% of the mean
``make shift-sim``                     40 of 40 chains shift (zero delay)
``make bist-gate``                     PASS, 25 macros pass and a stuck cell in bits
                                       15, 23 and 25 each flagged (zero delay)
``make chain-list``                    PASS, tables regenerated (11 top lockup latches)
``make final-checks``                  PASS, SLVT 12.1% of the block
=====================================  ===================================================

The flat skew fell by 39 ps with the top balanced to the finished
partition. What is left is the partition's own spread (about 90 ps at
SS) and the 27.5 ps between the partitions' pins. The stream ports
are worse than in R19, because the engine's registers now arrive
earlier, further from the neighbour's 600 ps.

5. Not done
-----------

No ECO on the top (stopped, see section 3), no ``make handoff``, no
``make ir-sum`` and no ``make xprop-netlist`` on these databases, and no
full sign-off run in one go.
