.. ======================================================================
.. r23_top_eco.rst
.. Top setup round, wider M8 mesh, finished on the partition of R22
.. ======================================================================

R23: top setup round and wider M8 mesh on the routed top of R21
================================================================

R21 missed setup by 11.4 ps, hold by 3.6 ps, one pin's slew by 20 ps
and the VSS drop by 0.01 points, and its setup round had been stopped
in its second reroute attempt. This run takes R21's routed database
(RTL 2941335) through the top's setup round of commit 79608d8, lays
the supply mesh again with 1.92 um M8 straps (1.6 um before), and
finishes the top with the partition of R22. The setup round ran on 6
threads, the other stages on 8.

1. Setup round
--------------

=====================================  ===========================================
Figure                                 Result
=====================================  ===========================================
repairs                                3 slew misses repaired; 40 cells resized
                                       (37 Vt swaps, 3 up); 1 hold buffer
Vt swaps kept in place with wires      37 (R21's round rerouted their row
                                       neighbours too: 566 nets)
changed instances, rerouted nets       4, then 197 nets in the first attempt
                                       and 89 in the second (251 in all)
left after the second attempt          violations between two nets on 70 nets,
                                       listed in the round's report
session timing, extracted              setup +16.2 ps, hold +5.4 ps (before:
                                       -11.4 / -3.6 ps); 1 slew miss counted
stage time                             3,930 s on 6 threads
held wiring                            identical (``make check-eco-wires-top``,
                                       48,985 held nets, 251 rerouted)
=====================================  ===========================================

The same round with ten attempts and every violation between two nets
rerouted was stopped after three hours: it rerouted 197, 90, 70, 75,
90, 108, 129, 154 and 189 nets, and did not converge. The round now
has two attempts and lists what the last leaves.

2. Sign-off
-----------

Sign-off ran in two parts: every check but DRC, LVS, mutants and
coverage (``excerpts/r23_top_signoff.txt``), and DRC with LVS under an
``--out`` of their own (``excerpts/r23_top_drc.txt``).

=================================  ==============================================
Check                              Result
=================================  ==============================================
setup / hold                       +16.2 ps / +5.4 ps, every mode and corner
                                   (R21: -11.4 / -3.6 ps); the rows are removed
slew at SS                         1 pin, _40641_/Y 0.3373 ns (R21: 0.340 ns)
IR                                 VDD 1.6937%, VSS 1.9083% (R21: 1.7843% and
                                   2.0104%), at 214.7 mW; the row is removed
routing                            fail: 51 markers (18 M2, 27 M3 and 1 M4
                                   corner spacing, 5 M2 end-of-line and spacing
                                   markers at one place); 50 name a rerouted net
                                   (R21: pass)
clocks, macros, bench, gatesim,    pass (gatesim 24 of 24)
equiv, power
levels                             open: the partition's run of R22 is OPEN
LVS                                pass
DRC                                open: 18 M2.S.6 and 29 M3.S.6 corner-spacing
                                   markers in the deck's 222 of 1,107 windows
                                   (5,509 s; R21: 2 and 3, all in the
                                   partition copies)
verdict (first part)               SIGNOFF FAIL, 19 passed; failed: routing, and
                                   ir and slack on their pending rows only;
                                   open: electrical, levels
=================================  ==============================================

The round closed the top's own timing and the wider straps its IR drop,
but its rerouted wires brought 51 routing markers where R21 had none,
of the same kind as the partition's in R22: the router leaves held
wires out of its corner-spacing check.

3. Project checks
-----------------

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
``make timing-flat``, SS               setup -5.1 ps in func, capture and mbist (TNS
                                       -27.3 ps; R21: -11.4 ps), hold +24.6 ps,
                                       insertion 492.9 ps, skew 143.9 ps (110.1 ps in
                                       shift)
``make timing-flat``, FF               setup +249.9 ps, hold +3.1 ps (R21: -3.6 ps),
                                       shift hold +4.7 ps, insertion 315.2 ps, skew
                                       87.6 ps
``make ports-600ps``                   input setup -71.2 ps (SS), output hold -75.6 ps
                                       (FF) (R21: -109.0 and -74.8 ps)
``make ir-sum``                        PASS, 2.239% (top 1.908%, partition 0.331%)
                                       against 2.4%
``make shift-sim``                     PASS, 40 of 40 chains at the top, 8 of 8 in the
                                       partition (zero delay)
``make bist-gate``                     PASS, 25 macros pass and a stuck cell in bits
                                       15, 23 and 25 each flagged (zero delay)
``make chain-list``                    PASS, longest chain 103.8% of the mean; the
                                       tables change only in the top netlist's hash
``make final-checks``                  PASS, SLVT 12.1% of the block
``make xprop-netlist``                 PASS, 11 of 11 on both final netlists
``make handoff``                       every view of both levels written
                                       (``excerpts/handoff_views.txt``)
=====================================  ===================================================

The flat setup miss runs from the top's reset pipeline through its
buffered fan-out into ``u_part2`` (``u_reset_pipeline.rst_n_out[0]`` to
``u_part2/u_update.out_row[0][2]``), a path that the top's own timing
sees only through the partition's Liberty view
(``excerpts/r23_timing_flat.txt``).

4. Not done
-----------

Mutants and coverage were not run at the top on this database; CI runs
them on the same RTL. No further reroute attempt was made on either
level, and the top's hold margin at global route was not changed,
since that needs a new top route.
