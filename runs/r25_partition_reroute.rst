.. ======================================================================
.. r25_partition_reroute.rst
.. Partition sign-off pass after a full reroute of the ECO placement
.. ======================================================================

R25: partition routed again in full, SIGNOFF PASS
=================================================

R22 left 16 corner-spacing markers in the sign-off routing check and 8
in the deck, because the ECO rounds reroute their nets with every other
wire held as a special net, which the detailed router leaves out of its
corner-spacing check. This run keeps the placement of the last ECO
round (``5_eco_setup.odb`` of R20, with its moved register, two hold
buffers and every resized cell), destroys all 43,880 signal wires and
routes the design again with the settings of the routing stage, so that
every wire is checked against every other. The new stage is ``make
reroute-partition`` (``flow/scripts/reroute.tcl``, commit 8d3dae4), and
the finish now reads its database. Stages ran by ``make``, the reroute
on 12 threads, the finish and views on 8.

1. Reroute
----------

The figures below come from ``build/solve_partition/reroute.log`` and
``reroute.rpt``. R18's routing stage, which also repaired at global
route, is given beside them.

=====================================  ======================  ======================
Figure                                 R25 (reroute)           R18 (routing stage)
=====================================  ======================  ======================
global route overflow                  0                       0
router violations by iteration         11,322, 1,279, 694,     11,512, 1,307, 689,
                                       14, 4, 4, 0             18, 5, 5, 0
stage time                             5,073 s on 12 threads   10,558 s on 8 threads
setup / hold, the stage's session      +49.7 ps / -13.5 ps     not comparable
=====================================  ======================  ======================

The stage's own session reads the implementation constraints, with
``scan_en`` free. Its hold miss is ``scan_in[2]`` to the SI pin of
``u_panel_buffer.g_index_entry[7].entry_rows[85]`` at FF, through the
port buffer alone. The same path read -11.9 ps in R20's setup round
session, where R20's sign-off read +2.9 ps, and sign-off of this run
does not report it either. The netlist is unchanged: ``make chain-list``
names the same partition netlist hash (57130a2c6e5d) as for R22.

2. Sign-off
-----------

The figures are listed below (``excerpts/r25_partition_signoff.txt``).

=================================  ==============================================
Figure                             Result
=================================  ==============================================
setup                              +40.5 ps at SS in func, capture and mbist
                                   (R22: +35.5 ps)
hold                               +3.6 ps at FF (R22: +1.9 ps)
routing                            pass, 6 of 6 (R22: 5 M2 and 11 M3 markers)
drc                                pass, 3 of 3 (R22: 3 M2.S.6 and 5 M3.S.6)
LVS, equiv, gatesim, bench,        pass (gatesim 24 of 24, bench 16 of 16,
mutants, coverage                  mutants 2 of 2)
power / IR                         40.08 mW / pass
verdict                            SIGNOFF PASS, 27 passed
=================================  ==============================================

The first run on this database failed only on the two pending rows of
R22, which nothing matched any more. The rows were removed and the run
repeated with the same result and a PASS verdict, in 1,365 s on 7
threads. Both runs wrote their figures to ``runs/signoff.csv``.

3. Not done
-----------

The ECO stages ``eco-partition`` and ``eco-setup-partition`` still
reroute with held wires. They were not run again, and ``eco-drc-partition``
is no longer on the way to the finish. The partition's clock tree of
commit dcbcf63 is still not routed.
