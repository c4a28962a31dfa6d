.. ======================================================================
.. r35_sdf_bist.rst
.. SDF BIST with a failing macro, and the BIST at FF
.. ======================================================================

R35: SDF BIST with a failing macro, and at FF
=============================================

Two BIST runs with cell delays from SDF were made on the netlists of
release 1.0 (partition of R30, top of R31, RTL 2941335), in the release
clone after it was brought to commit 1f7aff8, whose
``scripts/gate/sdf_sim.py`` is that of 0d45aea. Both use the gate-level
BIST bench of ``make bist-gate``: the whole block with the partition
netlist in each of the four copies, the BIST of all 25 macros started
and polled through the TAP, core clock 1.111 ns. Every cell of both
netlists is annotated, wire delays are left out (``--no-wires``) as in
R34, and Icarus 13 ran each on one thread, the two side by side.

1. Failing macro at SS
----------------------

``make sdf-bist-fault SDF_RUN_TIMEOUT=23000`` puts one stuck cell into
the memory of status bit 15, the row-index map of partition 2, and
requires that bit to be flagged. R34 injected no fault, because the
script passed the hierarchical path to the memory models while the run
simulates plain copies of the netlists. With the path mapped to the
plain instance name, the fault is injected and flagged::

    bist_tb.u_dut.u_part2.u_panel_buffer_2e_u_index_map_2e_u_macro: cell 188 bit 12 stuck at 1
    MBIST_STATUS 0008001 polls 5 cycle 29409
    MBIST_STATUS_CLEARED 0000000
    BIST PASS
    sdf_sim: top bist, slow SDF, 0 SDF warnings, run 11837 s
    sdf_sim: PASS top bist

The status reads done (bit 0) with fail bit 15 alone, the value that
the zero-delay runs of R31 and R33 give for the same fault.

2. Fault-free run at FF
-----------------------

The same bench with FF delays and no fault, run as
``python3 scripts/gate/sdf_sim.py --corner fast --level top --bench bist
--no-wires --run-timeout 23000`` with the two final netlists, which is
``make sdf-bist SDF_CORNER=fast GATE_BUILD=build/gate_ff
SDF_RUN_TIMEOUT=23000``::

    MBIST_STATUS 0000001 polls 5 cycle 29409
    MBIST_STATUS_CLEARED 0000000
    BIST PASS
    sdf_sim: top bist, fast SDF, 0 SDF warnings, run 12156 s
    sdf_sim: PASS top bist

=============================  ======  ===========  ======  ========
Run                            Corner  Status       SDF     Run time
                                                    warn.
=============================  ======  ===========  ======  ========
stuck cell in bit 15           SS      0008001      0       11,837 s
no fault                       FF      0000001      0       12,156 s
no fault (R34)                 SS      0000001      0       13,748 s
=============================  ======  ===========  ======  ========

3. Not run
----------

Wire delays (every SDF run leaves them out, since Icarus annotates about
30 cells a second and the interconnect entries multiply that), a failing
macro at FF, and an SDF run of the gate-level function bench.
