.. ======================================================================
.. r33_release.rst
.. make signoff with the release bars on the release commit
.. ======================================================================

R33: make signoff with the release bars, release 1.0
====================================================

``make signoff FLOW_CORES=12 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release``
was run once, in one go, in a clean checkout of commit 89244c7 (no
changed or added tracked file; RTL 2941335, flow of 6c07640). With
``SIGNOFF_FLAGS=--release`` both ``signoff run``\ s of the make apply the
release bars, so they are the ``signoff run --release`` of both levels.
The make then ran every project check of ``make signoff-checks``.

1. What the make rebuilt
------------------------

The clone's build folder was not empty. It held the stages of R28, R30
and R31, built in the same clone from the same inputs. The flow's stage
script redoes a stage when the content of its inputs or its command
changes, not their dates. A dry pass over every stage of both levels
before the run found all 34 current, and the make's log shows each of
the 29 stages that ``make signoff`` needs (synthesis, floorplan, grid,
placement, scan stitch, tree, route, ECO rounds, reroute, the IR round,
finish and the partition's views) as up to date.
So this make ran the two sign-off runs and the project checks; the
stages themselves were built by the runs named above, over several
sessions. A make from an empty build folder, about 9.4 h on this
machine, has not run in one go.

2. Sign-off with the release bars
---------------------------------

Both runs give **SIGNOFF PASS** with ``--release`` (excerpt in
``excerpts/r33_release_signoff.txt``). ``signoff/pending`` was empty.

=====================  ========  =========  ==================================
Level                  Checks    Run time   Figures
=====================  ========  =========  ==================================
``solve_partition``    28 pass   1,184 s    setup +41.9 ps, hold +0.5 ps,
                                            power 40.1 mW, 40,770 cells at
                                            synthesis, record within 2%
``sptrsv_engine``      30 pass   3,647 s    setup +26.4 ps, hold +1.8 ps,
                                            power 215.1 mW, die 1.0636e5 um2,
                                            DRC 3,632 s, ``levels`` and
                                            ``goals`` pass, record within 2%
=====================  ========  =========  ==================================

Not applicable at both levels: ``frozen`` (the configuration freezes
nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed view is listed), ``faults`` (no project fault is listed); at
the partition also ``levels`` (no hardened block inside) and ``goals``
(no bounded goal). A release run compares the figures with the
committed record and writes none, so ``runs/signoff.csv`` keeps the
figures of R30 and R31; the ``record`` check passes at both levels.

The partition's run was first tried once with ``--release`` alone, at
commit 051061b (outside the make, same database): SIGNOFF PASS, 28
checks. A first start of the make at commit 29c09e6 passed both
``--release`` and ``--record`` and stopped at once with ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a
run of your own``; ``SIGNOFF_FLAGS`` now replaces ``--record``.

3. Project checks
-----------------

``make signoff-checks`` ran ``check-out-gate`` and ``check-chains``,
then eight checks three at a time, then the four-state run:

=============================  ==============================================
Check                          Result
=============================  ==============================================
``check-out-gate``             8 of 8 partition scan outputs gated by
                               ``scan_en``
``check-chains``               0 failures
``chain-list``                 PASS, netlists and chain reports agree; 40
                               chains, mean 859.0 cells, longest 892
                               (103.8%); tables equal to the committed ones
``shift-sim``                  8 of 8 partition chains, 40 of 40 block
                               chains (zero delay)
``bist-gate``                  PASS 4 runs: 0000001 after 29,409 cycles;
                               stuck cells in bits 15, 23 and 25 flagged
                               (0008001, 0800001, 2000001)
``timing-flat``                8 of 8 runs pass: setup +26.4 ps (SS), hold
                               +1.8 ps (FF); insertion 579.2 ps (SS), skew
                               83.9 ps (SS) without the OCV derates
``timing-clock``               2 of 2 runs pass, same insertion and skew
``ir-sum``                     PASS: 2.243% against 2.4%, 2.804% at 1.25
                               times the power against 3.0%
``final-checks``               PASS: SLVT 12.1% (partition), 12.4% (top),
                               12.1% (block); channels 11.83 um; macros
                               on one row
``ports-600ps-final``          clean: input setup +29.0 ps (SS), input
                               hold +92.2 ps (FF), output setup +383.1 ps
                               (SS), output hold +5.8 ps (FF)
``xprop-netlist``              11 of 11 on both final netlists, 772
                               clock-gate enables known, 1,446 cycles
=============================  ==============================================

The make took 7,356 s (2 h 3 min) from start to end, exit status 0:
1,184 s for the partition's sign-off run, 3,647 s for the top's (11
cores each) and 2,525 s for the project checks. No tracked file changed:
the chain tables that ``chain-list`` writes equal the committed ones.

4. Release
----------

Commit 89244c7 is release 1.0 and carries the tag ``v1.0``. It is
signed off by the sign-off command at both levels with the release bars.
What stays open is listed in the README: chiefly that the stages were
not rebuilt from an empty build folder in this make, and the thin hold
margins at FF (+0.5 ps in the partition, +1.8 ps at the top).

5. Time of a make from an empty build folder
--------------------------------------------

The stage logs in the clone's build folder give the time of each stage
at 12 threads, as R28 (partition to the reroute), R30 (partition IR
round, finish and views) and R31 (top) built them. ``make signoff`` runs
its prerequisites one after another, so a make from an empty folder adds
them up.

=====================================  ===========  ==============================
Part                                   Time         Largest stages
=====================================  ===========  ==============================
partition, synthesis to views          17,155 s     route 6,500 s, reroute
                                                    6,074 s, IR round 1,208 s,
                                                    setup ECO 923 s
top, synthesis to finish               9,215 s      route 6,984 s, tree 650 s,
                                                    placement 610 s
sign-off runs and project checks       7,356 s      top sign-off 3,647 s (R33)
total                                  33,726 s     about 9.4 h
=====================================  ===========  ==============================

The three route stages take 19,558 s, 58% of the total. In the
partition both are mostly the detailed router: 1 h 43 min in the route
stage and 1 h 37 min in the reroute, each starting from about 11,500
violations after its first pass (11,587 and 11,305, most of them on M2)
and needing four more passes. The top's route stage spends 1 h 4 min in
the detailed router and most of the rest in repair at global route,
which inserts 2,435 hold buffers. A session on this machine
lasts eight hours, so the make cannot run in one go from an empty folder
as the flow stands. Running the partition's sign-off beside the top's
stages, and the project checks beside the top's sign-off, would save
about one hour. The rest needs a shorter route: fewer first-pass
violations in the partition and top, or ECO rounds that close without
the partition's full reroute. Either changes the layouts and so needs a
new sign-off of both levels.
