.. ======================================================================
.. r24_top_swaps.rst
.. Top setup round by threshold-voltage swaps alone
.. ======================================================================

R24: top setup round by Vt swaps alone on the routed top of R21
================================================================

The full setup round of R23 closed the top's own timing but rerouted
251 nets and left 51 routing markers in a database whose route had
none. Its log showed why most of those nets were rerouted: 123 of them
had lost their wires during the repair, although 37 of its 40 edits
were Vt swaps, which keep the cell's size and pins. The incremental
global router, started ahead of the repair, drops the wire of every net
on a changed cell. A session without it crashed in the router's
callback on the first swap, while a plain session swaps a cell and
keeps every wire.

The round of commit 4819d87 therefore runs in two sessions. The first
repairs with Vt swaps alone and only lists them: setup by
``repair_timing`` with the ``vt_swap`` move, then hold and slew by
swaps on the failing paths and slew drivers, each kept only if it helps
and setup stays positive. The second applies the list to a fresh copy
of R21's routed database (RTL 2941335), stops if any net loses its
wire, and extracts. The mesh is laid again with 1.92 um M8 straps, and
the top is finished with the partition of R22. Stages ran on 8 threads.

1. Setup round
--------------

The round's figures are listed below (``eco_setup.rpt``).

=====================================  ===========================================
Figure                                 Result
=====================================  ===========================================
swaps                                  43: 39 for setup (to faster Vt), 3 for
                                       hold (``max_length8450`` and two delay
                                       buffers of the east register branch, to
                                       slower Vt), 1 for slew (``_40641_``)
rerouted nets                          none; ``make check-eco-wires-top``: 49,235
                                       held nets, 0 differences
extracted, after the swaps             setup +25.0 ps, hold +0.7 ps, no slew miss
                                       (before: -11.4 ps, -3.6 ps, 1 pin)
stage time                             409 s on 8 threads
=====================================  ===========================================

The hold swaps slowed two delay buffers on the east register branch,
which launches ``u_bank3.ar_data[6]`` 41 ps ahead of its capture
register; the data path itself is a single inverter that is already
at the slowest Vt. The swap moves every register on that branch, and
sign-off's timing and clocks checks judge it.

2. Sign-off
-----------

Sign-off ran in two parts: every check but DRC, LVS, mutants and
coverage (``excerpts/r24_top_signoff.txt``), and DRC with LVS under an
``--out`` of their own (``excerpts/r24_top_drc.txt``).

=================================  ==============================================
Check                              Result
=================================  ==============================================
setup / hold                       +25.0 ps / +0.7 ps, every mode and corner
                                   (R23: +16.2 / +5.4 ps; R21: -11.4 / -3.6 ps)
electrical                         pass, no slew miss (R23: 1 pin, 0.3373 ns);
                                   the item fails only on its pending row,
                                   now removed
routing                            pass (R23: 51 markers); the item fails only
                                   on its pending row, now removed
IR                                 VDD 1.6937%, VSS 1.9083%
clocks, macros, bench, gatesim,    pass (gatesim 24 of 24, clocks 32 of 32)
equiv, power, sdc, exceptions
levels                             open: the partition's run of R22 is OPEN
LVS                                pass
DRC                                open: 2 M3.S.6 markers in the deck's 222 of
                                   1,107 windows (3,578 s), both the partition's
                                   own markers of R22 seen through ``u_part2`` and
                                   ``u_part1`` (R23: 18 M2.S.6 and 29 M3.S.6)
verdict (first part)               SIGNOFF FAIL, 21 passed; failed: routing and
                                   electrical on their pending rows only; open:
                                   levels
=================================  ==============================================

With the pending rows removed, the top's own checks all pass in this
part. What keeps the top from a pass is the partition: ``levels``
reads its OPEN run of R22, and the top's GDS contains its
corner-spacing markers.

3. Project checks
-----------------

The project's checks on the final databases of R22 and R24 are listed
below (``excerpts/r24_timing_flat.txt``, ``excerpts/r24_ports_600ps.txt``).

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
``make timing-flat``, SS               setup -5.9 ps in func, capture and mbist (TNS
                                       -33.1 ps; R23: -5.1 ps), hold +23.4 ps,
                                       insertion 492.9 ps, skew 143.9 ps (106.9 ps in
                                       shift)
``make timing-flat``, FF               setup +249.8 ps, hold +0.7 ps, shift hold
                                       +4.7 ps, insertion 315.3 ps, skew 87.7 ps
``make ports-600ps``                   input setup -71.2 ps (SS), output hold -75.0 ps
                                       (FF)
``make check-eco-wires-top``           PASS, 49,235 held nets, 0 rerouted, 0 differences
``make chain-list``                    PASS, longest chain 103.8% of the mean; the
                                       tables change only in the top netlist's hash
``make handoff``                       every view of the top written again
``make final-checks``                  PASS, SLVT 12.3% of the top, 12.1% of the block
``make shift-sim``                     PASS, 40 of 40 chains at the top, 8 of 8 in the
                                       partition (zero delay)
``make bist-gate``                     PASS, 25 macros pass and a stuck cell in bits
                                       15, 23 and 25 each flagged (zero delay)
=====================================  ===================================================

The flat setup miss is the path of R23 (the top's reset pipeline
through its buffered fan-out into ``u_part2``), which the top's own
timing sees only through the partition's Liberty view.

4. Not done
-----------

Mutants and coverage were not run at the top on this database; CI runs
them on the same RTL. The partition was not taken through a round of
swaps alone: its R20 round added two hold buffers and moved a register
to another clock leaf, which need a reroute.
