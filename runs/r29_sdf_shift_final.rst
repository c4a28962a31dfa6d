.. ======================================================================
.. r29_sdf_shift_final.rst
.. Scan shift with SDF on the final netlists
.. ======================================================================

R29: scan shift with SS cell delays on the final netlists
=========================================================

R14 shifted every chain with SS cell delays on the scan path, on the
netlists of RTL 0dd5cfe. ``make sdf-shift`` was run again on the final
netlists of R25 (partition) and R26 (top), RTL 2941335, with the method
of R14: Icarus 13 with the platform's cell models, cell delays of the
cells that time a shift, no wire delays, a 10 ns shift clock.

A first run wrote the SDF from ``6_final.odb`` with ``5_route.spef``,
the route stage's extraction. For the partition that file predates the
ECO rounds and the full reroute of R25, so the nets that they added had
no wire load in the delay calculation. ``scripts/gate/sdf_sim.py`` now
reads ``6_final.spef``, the extraction of the final database, and the
run was repeated. Both runs passed; the figures below are from the
second.

====================  =============  ===========  ======  ========
Run                   Scan-path      Chains       SDF     Run time
                      cells          shifted      warn.
====================  =============  ===========  ======  ========
partition, SS SDF     8,857          8 of 8       0       362 s
block, SS SDF         10,366 top,    40 of 40     0       2,004 s
                      8,857 in each
                      partition
====================  =============  ===========  ======  ========

The tool's closing lines were::

    8 passed, 0 failed
    sdf_sim: partition shift, slow SDF, 0 SDF warnings, run 362 s
    sdf_sim: PASS partition shift
    40 passed, 0 failed
    sdf_sim: top shift, slow SDF, 0 SDF warnings, run 2004 s
    sdf_sim: PASS top shift

Not run: the FF corner (R14 ran it on the partition only), wire delays,
and the BIST with SDF, which needs every cell annotated (R14 gives the
estimate of several hours).
