.. ======================================================================
.. r30_partition_eco_ir.rst
.. Partition IR drop closed by an ECO stage on the routed database
.. ======================================================================

R30: partition IR drop, ECO stage ``eco-ir-partition``
======================================================

The partition of R28 (clean clone of commit b646041) failed its sign-off
on IR drop alone: VDD 0.461% and VSS 0.408% against 0.4%, both at
``clock_delay_buffer4339``. R30 finds the cause, adds a scripted ECO
stage on the routed database (commits 0f075ad and 6c07640), and runs the
partition's finish, views and sign-off again in the same clone.

1. Cause
--------

Sign-off's voltage maps of R28 (``ir/VDD.voltage.csv``) were read around
the worst point. The drop is local: 3.22 mV at the buffer and at the
filler cells beside it, 2.59 mV 1.2 um to its right, and no other spot
of the partition over 2.33 mV. The four other delay buffers of the tree,
the same BUFx12f, stand at 0.54 to 1.15 mV.

``clock_delay_buffer4339`` stood at (115.56, 35.10), at the left end of
a row segment that begins at the right edge of the index-map memory
(103.96 to 112.32 um in x, 1.10 to 43.10 um in y). The tree stage
(``cts.tcl``, gated branch balance) inserts each delay buffer at the
centroid of the clock-gate pins that it drives; this one drives six
index-entry gates, three above the memory at (94 to 98, 45 to 47) and
three beside it at (115.6, 23), so its centroid (106.00, 34.42) lies on
the memory, and legalization put the buffer on the nearest free site,
the end of a row that the grid feeds from one side only. The buffer
draws 14.3 uW there, twice the others, because it also drives the
wire to both groups.

2. Fix
------

``make eco-ir-partition`` (``flow/scripts/eco_ir.tcl``) runs after the
full reroute and before the finish. Each clock delay buffer whose loads'
centroid lies on a macro moves beside the cell that drives it, as the
top's tree stage places its delay buffers; only the moved cell is
legalized, and its nets and its row neighbours' nets are routed again
with every other wire held. One buffer qualified and moved to
(102.22, 45.90), beside ``clock_delay_buffer4336``.

The first run of the stage (1,968 s) stopped after ten held-wire
attempts: from the second attempt on, the router's check alternated
between two held neighbours of ``net2925`` at the memory's corner
(routed with ``_30760_`` it stood too close to the held ``_30759_``, and
the reverse). The stage now makes four such attempts and then routes the
nets of every violation met so far together. In the second run the
together attempt had no violation on its nets; 29 nets were rerouted in
all, and the stage took about 20 minutes on 12 threads.

Clock arrival at the six gates, extracted, in the stage's report:

============================  ======================  ======================
Gates                         before (late / early)   after (late / early)
============================  ======================  ======================
entries 2, 5, 6 (above)       211.2 to 211.5 /        202.7 to 203.2 /
                              116.4 to 116.6 ps       110.7 to 111.1 ps
entries 0, 1, 3 (beside)      208.3 to 208.4 /        207.9 to 208.0 /
                              114.3 ps                114.6 to 114.7 ps
============================  ======================  ======================

3. Sign-off
-----------

``make signoff FLOW_CORES=12`` was then started again in the clone of
R28, now at commit 6c07640. Every partition stage up to the reroute was
current by its input record and was not run again; the finish (85 s)
and the three views (183 s) ran on the new database, and the make went
on into the top's stages (run R31). The partition's ``signoff run``
(3 cores, 3,381 s) was made beside it with an output folder of its own.
This time the clone's parent folder gave the tool the locked limits, and
the ``lock`` check passed (R28: not applicable).

**SIGNOFF PASS, 28 checks** (excerpt in
``excerpts/r30_partition_signoff.txt``):

======================  ==========  ==========
Figure                  R28         R30
======================  ==========  ==========
IR drop VDD (%)         0.461       0.333
IR drop VSS (%)         0.408       0.330
worst drop point        the moved   a leaf buffer at
                        buffer      (73.1, 40.8)
setup, worst (ps)       +41.5       +41.9
hold, worst (ps)        +0.1        +0.5
power (mW)              40.12       40.12
port skew at SS (ps)    n/a         18.8 of 55.6
lock                    N/A         pass
======================  ==========  ==========

The worst hold path is unchanged, ``scan_in[2]`` into
``g_index_entry[7].entry_rows[85]`` at FF, on a gate that the moved
buffer does not drive.

4. Not run
----------

The tree stage still places delay buffers at their loads' centroid, so a
clean checkout builds the same tree and the ECO stage moves the same
buffer; the tree stage was not changed, since that would have meant the
route, ECO rounds and reroute again (about 4 h).
