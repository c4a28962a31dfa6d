.. ======================================================================
.. r37_new_freeze.rst
.. Both levels from an empty build folder on RTL 91705fd
.. ======================================================================

R37: both levels from an empty build folder on RTL 91705fd
==========================================================

Three faults of release 1.0 change what is laid out. The dispatcher
started a supernode one level early at a solve's first opening of the
level barrier, the TAP cleared the BIST run request one TCK edge after
entering Test-Logic-Reset, and both levels held ``scan_en`` by case
analysis in every sign-off mode, so that no setup or hold check started
from it. Commits f3a2c0b (dispatcher), 91705fd (TAP) and eae9e63
(constraints) mend them. This run lays both levels out again on a new
machine, from an empty build folder.

The run was made in a clean clone on 12 threads, in three make
invocations: ``make handoff-partition PARTITION_REROUTE=0`` at commit
91705fd (12:16 to 13:38 UTC), ``make -o synth-partition synth-top`` on
2 threads beside it, and ``make signoff`` at commit ea269a6 (from
13:39). The last found every partition stage and the top's synthesis up
to date and ran the rest. Between the two commits only the top's flow,
the bench and the documents changed, so the partition's stages have the
inputs and commands of ea269a6. A first start of the partition make was
stopped in placement and started again after the pull of the RTL fixes.

1. Tests of the three faults
----------------------------

The RTL tests fail on the dispatcher and TAP of commit eae9e63 (those of
release 1.0) and the constraint check on the constraints of commit
7f1400d. Each passes on the mended files.

====================  ==========================================  ==========================================
Test                  Before the mend                             After
====================  ==========================================  ==========================================
bench, workload       row 31 of the second barrier solve          pass, 14,232 cycles, the window's 7,726
                      3eaa845c against 3edb2171, and 11 more      FMAs per 1,000 cycles unchanged
                      mismatches in the level chains after it
bench, mbist_reset    each of the four stops: ``s_axis_tready``   pass, ``s_axis_tready`` high at the 4th
                      still low 5 clk cycles after the entering   clk edge after the entering TCK edge,
                      TCK edge                                    IDCODE read back, solve compared
``make ci-flow``,     ``FAIL scan_en``: 6,914 of 6,914 SE pins    6,914 SE pins (6,807 scan flops, 107
placed partition,     with no setup and no hold path, and 8,694   clock gates) timed at SS and FF, and
shift mode            unconstrained endpoints                     no unconstrained endpoint
====================  ==========================================  ==========================================

The barrier solves and the four TAP stops join existing runs, because
sign-off's bench takes twelve runs at most (a first try with fourteen
failed its design check, ``bench/runs``). The flat timing's self-test
(``make timing-selftest``) fails on a two-level scan design with
``scan_en`` held and passes with it free. The w = 4, h = 256 rate of the
specification was measured once on the RTL bench, with the case
``workload_tall`` (``+test=workload +case_file=tests/cases/workload_tall.hex
+ready_floor=0``): 5.31 FMAs a cycle, and 5.36 with the generator's
seeds 2 and 3.

2. Partition
------------

==============================  ===========  ======================================
Stage                           Time         Result
==============================  ===========  ======================================
synthesis to port buffers       784 s        40,770 cells at synthesis
tree                            176 s
route                           2,548 s      50 hold buffers at global route; 11,587
                                             first-pass violations, 0 after 7 passes
ECO and setup rounds            749 s        setup +36.7 ps, hold -24.0 ps in the
                                             stages' own constraints (R28: -33.6 ps)
IR round                        631 s        19 nets in place, 4 attempts, no
                                             violation left
finish and views                126 s
==============================  ===========  ======================================

The stages took 5,014 s in all, against 10,385 s for the same path in
R28 and R36 on another machine; the route alone took 2,548 s against
6,500 s. The partition's RTL did not change, and its stages repeat
those of R36 (the same IR round, figures within a few ps).

Its ``signoff run`` on 3 cores gives **SIGNOFF PASS**, 27 checks with
``lock`` (excerpt in ``excerpts/r37_partition_signoff.txt``). The first
run in the make found no locked limits beside the clone and marked
``lock`` not applicable; it was run again, 1,884 s, with them.

=============================  ==================  ==================
Figure                         R37                 R36
=============================  ==================  ==================
setup, worst mode and corner   +38.0 ps            +38.0 ps
hold, worst (FF, shift)        +2.9 ps             +2.0 ps
IR drop, VDD and VSS           0.292%, 0.274%      0.329%, 0.328%
power at the workload          38.07 mW            40.07 mW
timed endpoints                64,895              57,896 (R33)
exceptions                     5                   6 (R33)
=============================  ==================  ==================

The timed endpoints grow by the SE pins that shift mode now times from
``scan_en``. The only statement that left the partition's constraints
is the shift mode's case analysis on ``scan_en``, and sign-off counts
one exception fewer. The power falls because the workload run now ends with the
barrier solves, which lower its mean activity.

3. Top
------

==============================  ===========  ======================================
Stage                           Time         Result
==============================  ===========  ======================================
synthesis                       248 s        on 2 threads beside the partition
floorplan to scan stitch        529 s
tree                            440 s        BUFx12f alone: the south registers'
                                             branch 540.2 to 568.3 ps at SS
route, hold margin 30 ps        7,191 s      see below
swap round                      161 s, stop  see below
==============================  ===========  ======================================

With the hold margin raised from 18 to 30 ps at global route, the
repair found 7,780 endpoints (R36: 2,399 at 18 ps) and inserted 5,591
buffers in 77 minutes, most of it in the global router's update after
each buffer. The routed estimate then read -72.1 ps of setup, on a path
from ``u_bank_crossbar.g_input[2].target[5]`` to
``u_ingress.u_input.skid_data[204]/D`` whose last cell is a hold buffer
of 99.7 ps (``hold8913``, BUFx2, RVT). Detailed routing took 26.5 min
(14,587 first-pass violations, 0 at the end). On the extracted
database the swap round's first report read setup -93.2 ps (TNS -575.5
ps), hold +3.5 ps and 24 slew violations in its own constraints.

The swap round stopped after 161 s with its own error: the Vt-swap
repair changed ``_52729_``, a cell on that path, from OR5x1 to OR5x2,
and the round allows no change of size, since it keeps every wire. So
the margin of 30 ps costs the top its setup. Commit 842bcc9 puts the
margin back to 18 ps and keeps the tree's BUFx12f list and the hold
round with buffers on the way to the finish.

A second route with the 18 ps margin (``make eco-hold-top`` at commit
842bcc9) started from the same tree database at 16:06 UTC.

==============================  ===========  ======================================
Stage                           Time         Result
==============================  ===========  ======================================
route, hold margin 18 ps        4,010 s      2,189 hold endpoints, 2,121 buffers;
                                             global route estimate setup +12.4 ps,
                                             hold +8.6 ps; 0 violations after
                                             detailed routing; extracted setup
                                             -36.7 ps, hold -6.1 ps
swap round                      274 s        396 swaps (415 for partition pin
                                             slew): setup +25.7 ps, hold -6.1 ps,
                                             24 slew violations in the stage's
                                             constraints
hold round                      stopped      101 endpoints under 4 ps, 63 buffers,
                                             617 nets routed in place; wires too
                                             close to held ones on 121 nets after
                                             the first attempt (12 min)
==============================  ===========  ======================================

All figures are in the stages' own constraints at SS (setup) and FF
(hold). The swap round closed setup by Vt alone, as in R31 and R36.
The 24 slew violations were not read further. The hold round was in
its second attempt (121 nets) when the session's time ran out, and
the run was stopped there: the top has no finish, no sign-off run, no
flat timing and no project checks on this freeze.

4. Time
-------

The partition's stages took 5,014 s, the top's up to its tree 969 s
(its synthesis ran beside the partition), and the top's route 7,191 s
with the 30 ps margin and 4,010 s with 18 ps, on 12 threads. The swap
round took 274 s. With a hold round of about 20 minutes, a finish of
about 5 and the top's sign-off run at about 3,650 s (R33), a make from
an empty build folder adds up to about 4.3 h on this machine, if the
hold round closes.

5. Open
-------

The top is not signed off on this RTL: its hold round, finish,
sign-off run, flat timing and project checks are still to run. The
partition is signed off, and its figures are recorded in
``runs/signoff.csv``.
