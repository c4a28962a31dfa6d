.. ======================================================================
.. r32_sdf_bist_final.rst
.. Memory BIST through the TAP with SDF on the final netlists
.. ======================================================================

R32: memory BIST with SS cell delays on the final netlists
==========================================================

``make sdf-bist`` was run for the first time, on the final netlists of
R25 (partition) and R26 (top), RTL 2941335, with the scripts of commit 0f075ad
(``make sdf-bist SDF_RUN_TIMEOUT=23000`` in the main build folder). It
is the gate-level BIST bench of ``make bist-gate``: the whole block,
the four partition copies as their netlist, the memory BIST of all 25
macros started and polled through the TAP, with the core clock at
1.111 ns, and no fault injected. Icarus 13 reads the platform's cell
models; every cell of both netlists is annotated with SS cell delays
from SDF written from each level's ``6_final.odb`` and
``6_final.spef``; wire delays are left out (``--no-wires``), as in
R29.

The tool's closing lines were::

    MBIST_STATUS 0000001 polls 5 cycle 29409
    MBIST_STATUS_CLEARED 0000000
    BIST PASS
    tests/gate/bist_tb.sv:233: $finish called at 36673370 (1ps)
    sdf_sim: top bist, slow SDF, 60 SDF warnings, run 12160 s
    sdf_sim: PASS top bist

The run took 12,160 s (3 h 23 min) on one thread, of which about
1 h 50 min went into annotation before the first simulated
microsecond.

The 60 SDF messages are all ``Unable to match ModPath`` in
``u_part0`` to ``u_part3``, 15 for each copy: the top's SDF times each
partition instance by the arcs of its Liberty model (for example
``wrck -> dsp_ready``), which the partition's netlist, simulated in its
place with its own SDF, has no path for. They were dropped unused, so
the run is not affected. ``scripts/gate/sdf_sim.py`` now leaves those
cells out of the top's SDF (commit e03959c); the run was not repeated
with it.

Not run: the failing-macro case with SDF (the zero-delay run of
``make bist-gate`` flags stuck cells in status bits 15, 23 and 25), the
FF corner, and wire delays. The netlists are those of R25 and R26; the
top of R31 was not simulated with SDF.
