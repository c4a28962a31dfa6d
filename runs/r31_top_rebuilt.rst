.. ======================================================================
.. r31_top_rebuilt.rst
.. Top built on the partition of R30 with the spine-point tree
.. ======================================================================

R31: top rebuilt on the R30 partition, tree against the spine's point
=====================================================================

The ``make signoff FLOW_CORES=12`` of R30, resumed in the clean clone of
R28 at commit 6c07640, went on from the partition's views into the
top's stages. It is the first route of the top's tree stage of commit
f71952f (R27: trunk delay, later branch for the stream output
registers, the virtual clock ``spine`` in the implementation
constraints) and the first top built on views with the 320 ps input
slew limit (commit b407e93) and on the partition's own tree.

1. Stages
---------

=================  ===========  ==============================================
Stage              Time         Result
=================  ===========  ==============================================
floorplan to       750 s        floorplan, grid, scan swap, placement and
scan stitch                     scan stitch
clock tree         650 s        3 trunk delay buffers; partition pins 292.1 ps
                                late at SS; top register branches at 530.4
                                to 574.1 ps against a target of 545.3 ps;
                                stream output branch 563.1 to 581.6 ps;
                                3,106 hold buffers
route              6,984 s      2,435 hold buffers at global route, 0 overflow,
                                0 router violations; stage setup -30.7 ps
setup round        379 s        390 threshold-voltage swaps, every wire kept;
                                setup +25.5 ps, hold +0.2 ps in the stage
mesh and finish    115 s
=================  ===========  ==============================================

The top's stages took 8,878 s (2 h 28 min) on 12 threads; synthesis
(338 s) was kept from R28.

At the tree stage, with the top's wires estimated, ``make timing-clock
TIMING_TOP_STAGE=cts`` read 586.0 ps insertion at SS, skew 74.8 ps
without the OCV derates and 126.9 ps with them (R27 on the R25
partition: 151.9 ps with them), and ``make ports-600ps`` +5.5 ps input
setup and +21.7 ps output hold.

2. Project checks on the final databases
----------------------------------------

``make ports-600ps PORTS_DB=build/sptrsv_engine/6_final.odb`` with the
final extraction (``SPEF_SLOW`` and ``SPEF_FAST`` both
``6_final.spef``)::

    engine mean arrival: slow 510.1 ps, fast 309.8 ps; neighbour: slow 600.0 ps, fast 364.4 ps
    stream from setup at slow: slack 29.0 ps
    stream from hold at fast: slack 92.2 ps
    stream to setup at slow: slack 383.1 ps
    stream to hold at fast: slack 5.8 ps
    ports_600ps: clean

``make timing-flat`` (3 threads, extracted parasitics at both levels,
final databases of R30 and R31), 8 of 8 runs pass:

=======  ======  =========  =========  ==========  =========  ========
Mode     Corner  setup WNS  hold WNS   insertion   skew       skew
                                       (max)       (no OCV)   with OCV
=======  ======  =========  =========  ==========  =========  ========
func     SS      +26.4      +14.7      579.2       83.9       134.9
shift    SS      +303.3     +14.7      570.2       75.4       125.9
capture  SS      +26.4      +14.7      579.2       83.9       134.9
mbist    SS      +26.4      +14.7      579.2       83.9       134.9
func     FF      +241.9     +1.8       360.6       57.5       89.0
shift    FF      +502.8     +1.8       360.6       57.5       89.0
capture  FF      +241.9     +1.8       360.6       57.5       89.0
mbist    FF      +241.9     +1.8       360.6       57.5       89.0
=======  ======  =========  =========  ==========  =========  ========

All figures in ps. The skew limit of 100 ps is now judged on the
arrivals without the OCV derates (commit 4b23541). The derated figure
took the late derate (1.05) at the latest pin and the early one (0.95)
at the earliest over the whole path from the block pin, trunk included,
where every setup and hold check removes that difference again on the
shared path; the 5% OCV itself is judged by setup and hold in each of
these runs. Both figures are reported. The worst SS setup path runs
inside the bank crossbar
(``g_input[0].valid[0]`` to ``g_bank[3].u_queue.entry[48]``), the worst
hold path from ``u_bank3.ar_data[6]`` to a crossbar queue's scan input.

3. Sign-off
-----------

The make then ran both ``signoff run``\ s with ``--record`` (13 cores):
the partition again on the database of R30, and the top. Both give
**SIGNOFF PASS** (excerpt in ``excerpts/r31_signoff.txt``):

* ``solve_partition``: 27 checks pass (``record`` not applicable), as in
  R30: setup +41.9 ps, hold +0.5 ps, IR drop 0.333%.
* ``sptrsv_engine``: 29 checks pass, ``lock``, ``levels``, ``goals``,
  DRC (3,474 s), LVS, mutants and coverage included.

==========================  ==========  ==========
Top figure                  R26         R31
==========================  ==========  ==========
setup, worst (ps)           +25.0       +26.4
hold, worst (ps)            +0.7        +1.8
IR drop VDD / VSS (%)       n/a /       1.695 /
                            1.908       1.910
power (mW)                  214.7       215.1
placed cells                n/a         50,523
wire length (um)            529,036     539,262
port skew at SS (ps)        n/a         28.0 of 55.6
die area (um2)              106,359     106,359
==========================  ==========  ==========

4. Project checks of the make
-----------------------------

After the two sign-off runs the make went on into its project checks
(``make signoff-checks``) on the same databases. Those that finished
before this record was written passed:

=============================  ==========================================
Check                          Result
=============================  ==========================================
``check-chains``               PASS, 0 failures
``chain-list``                 PASS, tables regenerated (committed), 40
                               chains, longest 892 cells, 103.8% of the
                               mean
``shift-sim``                  8 of 8 partition chains and 40 of 40
                               block chains shift (zero delay)
``bist-gate``                  PASS 4 runs: status 0000001 after 29,409
                               cycles, and stuck cells in bits 15, 23
                               and 25 flagged (0008001, 0800001,
                               2000001)
=============================  ==========================================

Beside the make, on the same databases: ``make ir-sum`` passes (2.243%
against 2.4%, 2.804% at 1.25 times the power against 3.0%), ``make
final-checks`` passes (SLVT 12.1% of the block, channels 11.83 um,
chain balance 103.8%), ``make xprop-netlist`` passes 11 of 11 on both
final netlists (772 clock-gate enables known), and ``make handoff``
writes every view of both levels.

5. Not run
----------

The make's own runs of flat timing, the clock figures, the IR sum, the
final checks and the four-state run had not finished when this record
was written; the same scripts were run beside it, as above. The make
therefore did not complete, and ``make signoff`` has still not run in
one go from a clean checkout.
