.. ======================================================================
.. r28_partition_clean_checkout.rst
.. Partition half of make signoff from a clean checkout
.. ======================================================================

R28: ``make signoff`` from a clean checkout, partition stages
=============================================================

``make signoff FLOW_CORES=12`` was started in a fresh clone of commit
b646041 with an empty build folder. It is the first run of the
partition's own clock tree of commit dcbcf63 through routing, and the
first time every partition stage ran from committed files in one make
invocation. The make was stopped after the top's synthesis, before the
top's floorplan, because the top's constraints and tree stage changed
after b646041 (R27, commit f71952f) and the views gained their input
slew limit (commit b407e93). The partition's own ``signoff run`` was
then made on its final database in the clone.

1. Stages
---------

The synthesis, floorplan, grid and placement databases were identical
to those of the main build (compared byte for byte up to the port
buffers; the netlist differs only in its source-path attributes). The
stage times on 12 threads are listed below.

======================  ===========  ===========================================
Stage                   Time         Result
======================  ===========  ===========================================
synthesis to placement  722 s        as the main build
port buffers            522 s
clock tree              327 s        histogram 284.0 to 326.8 ps at SS, 42.8 ps
                                     (R18's tree: 250.6 to 337.2 ps, 86.6 ps)
route                   6,500 s      0 router violations
ECO rounds              1,164 s      hold -33.6 ps in the stage's own
                                     constraints after extraction
full reroute            6,074 s      0 router violations, setup +45.9 ps,
                                     hold -33.9 ps in the stage's constraints
finish                  69 s
views (SS, FF, TT)      213 s
======================  ===========  ===========================================

The partition stages took 15,378 s (4 h 16 min) up to the finish. The
worst hold path of the stages' own constraints runs from ``scan_in[1]``
to a scan input, with the input's budget at the mean arrival. R25's
reroute stage read -13.5 ps in the same constraints and its sign-off
+3.6 ps.

2. Sign-off
-----------

``signoff run`` (12 cores, 1,126 s) gives SIGNOFF FAIL on one check,
``ir``. The other 25 checks pass, among them slack (setup +41.5 ps,
hold +0.1 ps), routing, drc, LVS, equiv, gatesim 24 of 24, mutants,
coverage and clocks. The excerpt is in
``excerpts/r28_partition_signoff.txt``::

    FAIL  ir           0 of 2 items passed, 975 s
            fail drop/VDD: 0.46057 % (at most 0.4), 3.22 mV at clock_delay_buffer4339 (116.046, 35.37)
            fail drop/VSS: 0.40771 % (at most 0.4), 2.85 mV at clock_delay_buffer4339 (116.046, 35.1)
    SIGNOFF FAIL solve_partition (not signed off): 25 passed; failed: ir; ...

======================  ==========  ==========
Figure                  R25         R28
======================  ==========  ==========
setup, worst (ps)       +40.5       +41.5
hold, worst (ps)        +3.6        +0.1
IR drop VDD (%)         0.335       0.461
IR drop VSS (%)         n/a         0.408
power (mW)              40.08       40.12
wire length (um)        273,796     274,594
======================  ==========  ==========

The worst drop sits at ``clock_delay_buffer4339``, a BUFx12f in the
chain of delay buffers that the new tree puts ahead of a branch (five
``clock_delay_buffer`` cells in the final database). The chain switches at the full clock rate with
large cells close together. The fix belongs to the tree stage (smaller
or spread delay cells), followed by the route and ECO stages again.

The ``lock`` check was not applicable: the tool found no locked limits
for a checkout in that folder, so the run compared none. A release run
must be made from a checkout where the tool finds them.

3. Time of a full run
---------------------

From the stage times of this run and of R21 and R26 for the top, a full
``make signoff`` needs about 4.5 h for the partition with its views, about
2.5 h for the top's stages on 12 threads, 0.7 h for the two sign-off
runs and about 1 h for the project's checks, near 8.7 h in all. That is
more than one working session, so the run must resume in a second
session in the same clone, which the stage records allow.

4. Not run
----------

The top's stages, the top's sign-off and the project's scripts on this
partition. Flat skew and insertion of the new tree were not measured.
The partition's figures in the README stay those of R25, whose database
the top of R26 was built on.
