.. ======================================================================
.. r12_top_signoff.rst
.. Second full sign-off run of the top, on its new mesh
.. ======================================================================

R12: second full sign-off run of the top
========================================

The routed top of R10, with its supply mesh laid again by ``make
grid-top`` and finished again (R11), went through ``signoff run
signoff/sptrsv_engine.toml -j 8 --record`` with the crossing entries
and the TT partition view of R11. It completed in 85 minutes::

    SIGNOFF OPEN sptrsv_engine (not signed off): 24 passed; open: macros,
    slack, clocks, electrical, levels

Passing: lock, placement, size, design, grid, structure, bench,
parasitics, corners, crossings (11 of 11), power, coverage, equiv,
routing, lvs (7 of 7), ir, gatesim (24 of 24), exceptions, constrained,
sdc, mutants, rtl, drc (222 windows), goals.

The open items are those of R11, each a row of ``signoff/pending``:

=======================  ==========================================  ===========
Item                     Figure                                      Limit
=======================  ==========================================  ===========
slack setup, SS          -34.9 ps (crossbar input valid to u_part3)  0
slack hold, FF           -30.5 ps (u_part2/pnl_ready to ingress)     0
clocks port_skew, SS     70.5 ps                                     55.6 ps
electrical slew, SS      5 nets, worst 0.347 ns                      0.32 ns
electrical port_buffers  36 ports                                    0
macros                   12 obstruction differences                  0
levels                   the partition's run is not a pass           PASS
=======================  ==========================================  ===========

The power and IR figures of this run are not the block's. The
partition's own run was restarted while this run was in progress, which
emptied the partition's report folder, so power and IR counted the four
partitions with their Liberty power alone::

    power_mw=55.109   (R11: 212.17, each partition with the 39.26 mW of its own run)
    drop/VDD 1.1489 %

The IR figure that stands for this mesh is that of the ``--only ir``
run on the same mesh while the partition's report was in place (R11):
1.85% for each rail. Once the partition's third run was in place,
``signoff run --only power,ir,levels --record`` on the R12 database gave
212.0 mW and 1.844% (VDD) and 1.852% (VSS), 12.9 and 13.0 mV, and
``scripts/power/ir_sum.py`` added the partition's 0.319%: 2.171% against
2.4%, 2.714% at 1.25 times the power against 3.0% (``excerpts/r12_ir_sum.txt``).
The script first refused the report, whose figures are tables with a
value, and now reads both forms.
