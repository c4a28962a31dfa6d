.. ======================================================================
.. r36_no_reroute.rst
.. make signoff without the partition's full reroute
.. ======================================================================

R36: make signoff without the partition's full reroute
======================================================

A make from an empty build folder takes about 9.4 h (R33 record,
section 5), more than a session, and 6,074 s of it is the partition's
full reroute of its ECO placement. The reroute was added in R25 because
the ECO rounds then rerouted their nets with every other wire held, and
the detailed router leaves held (special) wires out of its corner
spacing check (R22). Since then each ECO round checks the tiles of its
rerouted nets and routes the held nets found too close again
(``eco_procs.tcl``), and the IR round of R30 so passed sign-off's
routing and drc checks. This run asks whether the partition passes
without the reroute, and how long the rest of ``make signoff`` takes
with the partition's sign-off beside the top's stages.

Commit 67503af made the IR round read the setup round's database and
scheduled ``make signoff`` as it now stands (the partition's sign-off
run on 3 cores beside the top's stages, the project checks beside the
top's sign-off run, the IR sum after both). The make ran with
``FLOW_CORES=12`` in the clean clone of R28 to R33, on a build folder
that held only the partition's stages from synthesis to its setup
round (R28, the same inputs, kept by the stage script) and the top's
synthesis. Everything after them ran in this make. A first start in
another folder redid the partition's synthesis, because the stage
script counts the clone's path in each command line, and was stopped.

1. Partition
------------

==============================  ===========  ======================================
Stage                           Time         Result
==============================  ===========  ======================================
IR round on the setup round's   942 s        1 clock delay buffer moved; 19 nets
database                                     routed in place, 4 attempts (19, 4,
                                             9, 6 nets), no violation left
finish and views (SS, FF, TT)   207 s
sign-off run, 3 cores           2,977 s      **SIGNOFF PASS**, 27 checks
==============================  ===========  ======================================

Sign-off (``excerpts/r36_partition_signoff.txt``): routing 6 of 6 and
drc 3 of 3 pass with no reroute; setup +38.0 ps at SS (u_update, R30:
+41.9 ps), hold +2.0 ps at FF (the same scan input path as R30's
+0.5 ps), IR 0.329% VDD and 0.328% VSS (R30: 0.333% and 0.330%), power
40.07 mW; LVS, equivalence, gatesim 24 of 24, bench, coverage, mutants
2 of 2, clocks and crossings pass. The run wrote its figures to
``runs/signoff.csv`` with ``--record``; that file is not committed with
them, since the signed-off flow keeps the reroute (section 4) and
release runs compare against the figures of R30 and R31.

2. Top
------

The top is rebuilt from its floorplan on the new partition's views,
since the stage script sees the views change.

==============================  ===========  ======================================
Stage                           Time         Result
==============================  ===========  ======================================
floorplan to scan stitch        631 s        as R31's flow
tree                            643 s        top registers' mean 565.6 ps at SS
                                             (R31: 556.6 ps), pin to flop 198.2 to
                                             593.0 ps
route                           5,008 s      2,344 hold buffers at global route
                                             (R31: 2,435), 13,792 first-pass
                                             violations, 0 after 7 passes in
                                             50 min 43 s
swap round                      559 s, stop  setup -14.1 ps before the swaps, +9.1
                                             ps after, hold -11.8 ps at FF; the
                                             stage stopped on signal 11 after its
                                             first hold swap
==============================  ===========  ======================================

The stop: ``hold_swaps`` (``eco_swaps.tcl``) walked the path objects of
its first timing query while each swap rebuilt the timing graph, and
its first swap was a clock tree buffer (``clkbuf_0_clknet_registers_south``)
although the procedure means to slow only data cells. Commit e02e662
reads the paths into names first and skips every cell that drives a
clock net. Run again (417 s), the round made 487 swaps, none of them
for hold: the two worst hold paths at FF are a scan shift path between
dispatcher flops, ``u_dispatcher.dsp_desc[1]`` to ``dsp_desc[22]/SI``,
-11.85 ps with 80 ps of clock skew between the two flops less 36 ps of
reconvergence pessimism, whose cells are a scan flop (no other Vt that
the flow may use) and an RVT hold buffer; and the stream output
``m_axis_tdata[228]`` against the neighbour's 600 ps clock, -11.72 ps.
In R31 the same round began with hold at +0.2 ps and never swapped for
hold.

The skew of the scan path comes from the top's own tree. Both flops
hang on leaves of one parent, ``clkbuf_4_4_0_clknet_registers_south``,
a BUFx8 that drives 19 leaf buffers (BUFx12f) over 29 by 18 um, 58 to
68 fF. The slew at leaf 38's input reads 151 ps against 107 ps at leaf
42's (``slew_max``), and the late stage through leaf 38 takes 64.3 ps at
FF against 20.9 ps through leaf 42, while both leaves' own nets are
alike (19 and 20 flops, 13.6 and 13.4 fF). Read with ``report_checks
-format full_clock_expanded`` and ``report_net`` on the swap round's
database, outside the make.

A hold round with buffers was added (``make eco-hold-top``,
``eco_hold.tcl``, commit fecd596): ``repair_timing -hold`` with a 4 ps
margin on the extracted database, then the in-place route of
``eco_procs.tcl``. It found 188 endpoints under the margin and added
216 buffers; with their row neighbours 1,830 nets were routed with
every other wire held. The router's own passes ended each attempt with
0 violations, but the check of the rerouted nets' tiles found rerouted
wires too close to held ones on 253, 139 and 90 nets after the first
three attempts (about 18 minutes each), and the stage was stopped in
the fourth (excerpt in ``excerpts/r36_top_eco.txt``). At that rate the
ten attempts that the round allows do not converge, as in the top's
full round of R23 (197, 90, 70, 75, ... nets). The top was not taken
to its finish or sign-off in this run, and the make's project checks
did not run.

3. Time
-------

The stage logs give the parts below, on 12 threads. The partition's
stages up to its setup round are R28's (a make from an empty build
folder in the clean clone); the rest ran in this make.

==========================================  ==========  ===============================
Part                                        Time        Source
==========================================  ==========  ===============================
partition, synthesis to setup round         9,236 s     R28 stage logs (route 6,500 s)
partition, IR round, finish, views          1,149 s     R36
top, floorplan to finish, no hold round     6,831 s     R36 (route 5,008 s, swap round
                                                        417 s as run again)
top sign-off run                            3,647 s     R33 (not run in R36)
total, without the reroute                  20,863 s    about 5.8 h, IR sum not counted
==========================================  ==========  ===============================

The top's synthesis (338 s) runs beside the partition's stages, the
partition's sign-off run beside the top's stages (2,977 s on 3 cores
in R36, against 6,831 s of top stages) and the project checks beside
the top's sign-off run (2,525 s for all of them in R33, against
3,647 s), so none of them adds to the total. With the reroute, as the
flow stands by default, the same schedule adds up to about 8.3 h:
17,155 s for the partition (R28 and R30), 8,877 s for the top's stages
after its synthesis (R31) and 3,647 s for its sign-off run, against
9.4 h for the make in sequence. The top's route took 5,008 s here
against 6,984 s in R31, from the same scripts on slightly different
views, so the top's part varies by about half an hour between builds.

4. What lands
-------------

The partition passes without the reroute, but the pair of levels does
not yet: the top built on that partition has no hold round that closes
in a session. So the flow keeps the reroute by default, and
``PARTITION_REROUTE=0`` selects the path of this run. With the default,
every stage's command is that of R28 to R31 (the IR round's command
line is unchanged), and only the top's swap round has a changed input,
``eco_swaps.tcl``, whose changed procedure runs only on a hold miss,
which R31's round did not have. Whether the stages repeat exactly from
an empty build folder was tested for the partition up to placement
(R28) and not beyond. ``make eco-hold-top`` stays off the way to the
finish. The schedule of ``make signoff`` is in the default flow.

Next steps that the run points to: a stronger driver or smaller
clusters at the level above the top's leaves, where a BUFx8 drives 19
leaf buffers, and a hold margin at global route that covers the 30 ps
that the dispatcher's scan path lost from global route to extraction
(the repair there ended with every endpoint at +18.0 ps or more,
estimated), so that no post-route hold round is needed; then take the top through its
sign-off on the partition of this run, and make the reroute-free path
the default.
