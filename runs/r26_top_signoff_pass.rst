.. ======================================================================
.. r26_top_signoff_pass.rst
.. Top swap round with partition pin slews, sign-off pass
.. ======================================================================

R26: top on the partition of R25, SIGNOFF PASS in one run
=========================================================

Flat timing of R22 and R24 missed setup by 5.9 ps at SS on a path from
the top's reset pipeline through ``_40523_`` into ``u_part2/req_ready``,
where the top's own timing read +45.9 ps on the same path. The
partition's views give each input a scalar setup check, made with the
BUFx4 that the view constraints put on the pin, while the top drove
that pin with a 186.5 ps edge at SS. The partition's port buffer then
takes about 50 ps more than any view shows. Of the 900 partition input
pins at the top, 363 were over 120 ps at SS.

The top's swap round (commit 56e1379) therefore also swaps the driver
of each partition input pin over 120 ps at SS to a faster Vt, one step
at a time, and keeps a swap only if setup, hold and the pin's slew do
not get worse. The round ran again on R21's routed top with the views
of R25 (``make finish-top``, 8 threads), the mesh was laid again, and
the top was finished with the partition of R25.

1. Swap round
-------------

The round's figures are listed below (``eco_setup.rpt``,
``eco_setup.log``).

=====================================  ===========================================
Figure                                 Result
=====================================  ===========================================
swapped instances                      394 (267 to SLVT, 125 to LVT, 2 to RVT)
setup, hold and slew swaps             40 setup swaps by ``repair_timing``, 3
                                       hold swaps and 1 slew swap
partition pin swaps                    485 steps on 363 pins, for example
                                       ``_40523_`` R to L to SL,
                                       ``u_part2/req_ready`` 188.8 to 145.9 ps
extracted, after the swaps             setup +25.0 ps, hold +0.7 ps, no slew miss
held wiring                            ``make check-eco-wires-top``: 49,235 held
                                       nets, 0 rerouted, 0 differences
=====================================  ===========================================

2. Sign-off
-----------

The whole top configuration ran in one ``signoff run`` on 13 threads,
DRC, LVS, mutants and coverage included, in 2,578 s
(``excerpts/r26_top_signoff.txt``). The pending rows of the top's
levels and DRC items were removed ahead of it, since the partition of
R25 passes and R24's two DRC markers were the partition's own.

=================================  ==============================================
Figure                             Result
=================================  ==============================================
setup                              +25.0 ps at SS in func, capture and mbist
hold                               +0.7 ps at FF, every mode
routing, drc, LVS                  pass (R24: 2 M3.S.6 markers, the partition's)
levels                             pass, on the partition's R25 run
IR                                 VSS 1.9083%, pass
power                              214.7 mW
bench, gatesim, equiv, mutants,    pass
coverage, clocks, electrical
verdict                            SIGNOFF PASS, 29 passed
=================================  ==============================================

3. Project checks
-----------------

The project's checks ran on the final databases of R25 and R26.

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
``make timing-flat``                   setup +25.0 ps at SS (R24: -5.9 ps), hold
                                       +0.7 ps at FF; skew 143.8 ps at SS (miss),
                                       insertion 496.4 ps
``make ports-600ps``                   -71.2 ps ingress setup at SS, -75.0 ps
                                       egress hold at FF (miss, as in R24)
``make ir-sum``                        2.243% against 2.4%, 2.804% at 1.25 times
``make shift-sim``                     40 of 40 chains
``make bist-gate``                     pass, 3 faults flagged
``make xprop-netlist``                 11 of 11
``make final-checks``, chain-list      pass, longest chain 103.8% of the mean
``make handoff``                       every view written again
=====================================  ===========================================

The flat figures are in ``excerpts/r26_timing_flat.txt`` and the port
figures in ``excerpts/r26_ports_600ps.txt``.

4. Open
-------

Flat skew at SS (143.8 ps against 100 ps) and the stream ports against
the 600 ps neighbour are unchanged, since neither clock tree was
rebuilt. Partition pins on long nets keep slow edges after the swaps.
A timer session on the final top with the partition's SS view found 180
of the 900 partition input pins over 120 ps (363 before the round) and
7 over the cells' 320 ps limit, the worst ``u_part3/dsp_desc[12]`` at
356.9 ps and ``u_part1/scan_in[4]`` at 353.6 ps. The partition's view
gives its input pins no slew limit, so sign-off's electrical check of
the top does not see them, and only new buffers on those nets, with a
reroute, would mend them. The views' scalar input checks stay
optimistic on such pins, and flat timing remains the judge of paths
into the partitions.
