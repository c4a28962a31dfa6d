.. ======================================================================
.. r34_sdf_final.rst
.. SDF-annotated shift and BIST on the netlists of release 1.0
.. ======================================================================

R34: SDF runs on the netlists of R30 and R31
============================================

The netlists of release 1.0 (partition of R30, top of R31, RTL 2941335)
were simulated with cell delays from SDF for the first time, beside the
make of R33 in the release clone: the SS runs with the scripts of commit
ebb77e9, the FF shift with those of 89244c7 (``scripts/gate/sdf_sim.py``
is that of e03959c in both), and the BIST with a stuck cell from the
main checkout at f5939d4, which adds ``--fault`` to
``scripts/gate/sdf_sim.py``, on the same netlists.
Each run writes its SDF from the level's ``6_final.odb`` and
``6_final.spef``, simulates with Icarus 13 and the platform's cell
models, and leaves wire delays out (``--no-wires``), as in R29 and R32.
A shift annotates only the cells that time it; the BIST annotates every
cell of both netlists.

1. Scan shift through every chain
---------------------------------

``make sdf-shift`` at SS, and ``make sdf-shift SDF_CORNER=fast
GATE_BUILD=build/gate_ff`` at FF, with a 10 ns shift clock:

====================  =============  ===========  ======  ========
Run                   Scan-path      Chains       SDF     Run time
                      cells          shifted      warn.
====================  =============  ===========  ======  ========
partition, SS SDF     8,860          8 of 8       0       395 s
block, SS SDF         11,030 top,    40 of 40     0       2,304 s
                      8,860 in each
                      partition
partition, FF SDF     8,860          8 of 8       0       433 s
block, FF SDF         as at SS       40 of 40     0       2,164 s
====================  =============  ===========  ======  ========

The tool's closing lines were::

    8 passed, 0 failed
    sdf_sim: partition shift, slow SDF, 0 SDF warnings, run 395 s
    sdf_sim: PASS partition shift
    40 passed, 0 failed
    sdf_sim: top shift, slow SDF, 0 SDF warnings, run 2304 s
    sdf_sim: PASS top shift
    8 passed, 0 failed
    sdf_sim: partition shift, fast SDF, 0 SDF warnings, run 433 s
    sdf_sim: PASS partition shift
    40 passed, 0 failed
    sdf_sim: top shift, fast SDF, 0 SDF warnings, run 2164 s
    sdf_sim: PASS top shift

2. Memory BIST through the TAP
------------------------------

``make sdf-bist SDF_RUN_TIMEOUT=23000``: the gate-level BIST bench of
``make bist-gate`` (the whole block, the partition netlist in each of
the four copies, the BIST of all 25 macros started and polled through
the TAP, core clock 1.111 ns), every cell of both netlists annotated
with SS delays, no fault. The top's SDF now leaves out the partition
instances (commit e03959c), and the run gave no SDF message (R32: 60,
all of them those instances)::

    MBIST_STATUS 0000001 polls 5 cycle 29409
    MBIST_STATUS_CLEARED 0000000
    BIST PASS
    tests/gate/bist_tb.sv:233: $finish called at 36673370 (1ps)
    sdf_sim: top bist, slow SDF, 0 SDF warnings, run 13748 s
    sdf_sim: PASS top bist

The run took 13,748 s (3 h 49 min) on one thread, beside the two
sign-off runs of R33 and the other SDF runs.

``make sdf-bist-fault`` (stuck cell in the index map of partition 2,
status bit 15) **failed**, because the fault was never injected::

    MBIST_STATUS 0000001 polls 5 cycle 29409
    MISMATCH at 32673.370 ns: MBIST fail bits 0000000, expected 0008000
    MBIST_STATUS_CLEARED 0000000
    BIST FAIL 1 mismatches
    sdf_sim: top bist, slow SDF, 0 SDF warnings, run 14140 s
    sdf_sim: FAIL the BIST run did not pass

The memory models take the fault when their instance path ends with
``+fault_macro``. The script gave the path of ``bist_gate.py``
(``u_part2.u_panel_buffer.u_index_map.u_macro``), but the SDF runs
simulate plain copies of the netlists, in which the flattened escaped
name becomes ``u_panel_buffer_2e_u_index_map_2e_u_macro``, so no model
matched and the log has no ``stuck at`` line. The script then judged the
BIST status before it checked the injection. Both are corrected in
``scripts/gate/sdf_sim.py`` (commit after f5939d4): the fault path is
mapped to the plain name, found in the netlists or the run stops, and a
missing injection is reported first. The mapping gives
``u_part2.u_panel_buffer_2e_u_index_map_2e_u_macro``,
``u_bank2_2e_u_sram_2e_u_macro`` and ``u_dispatcher_2e_u_table_2e_u_macro``
for bits 15, 23 and 25, each found in the final netlists. The corrected
run (about 4 h) was not made within R34, so the failing-macro case with
SDF stayed open there; the
zero-delay runs of R31 and R33 flag the same fault. The corrected run
is R35, where the fault is injected and flagged.

3. Not run
----------

The failing-macro BIST with SDF after the script's correction (above);
wire delays (every run leaves them out, since Icarus annotates about 30
cells a second and the interconnect entries multiply that); the BIST at
the FF corner; and an SDF run of the gate-level function bench.
