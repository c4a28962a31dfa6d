.. ======================================================================
.. r14_final_netlist_sims.rst
.. Test simulations on the final netlists of both levels
.. ======================================================================

R14: test simulations on the final netlists
===========================================

The final netlists were copied into a build folder of their own and
every test simulation that the project has was run on them: the
partition's ``6_final.v`` of R09 (sha1 b9bca6341d40) and the top's
``6_final.v`` of R12 (sha1 44cacc1c3bcd), with the chain reports of the
scan stitch of each level. The simulation scripts were those of commit 7ae0ceb,
and the chain trace and the SDF runs used the scripts committed with
this record. Every run below is zero delay unless it says otherwise. The
results are listed below.

=========================================  ======================  =========================================  ===============
Check                                      Command                 Result                                     Simulator
=========================================  ======================  =========================================  ===============
chains traced through both netlists        ``make chain-list``     40 chains, 250 + 12 latches, every         (none)
                                                                   branch change latched, reports agree
scan shift, partition netlist              ``make shift-sim``      8 of 8 chains                              Verilator 5.046
scan shift, block netlist                  ``make shift-sim``      40 of 40 chains                            Verilator 5.046
BIST through the TAP, 1.111 ns clock       ``make bist-gate``      pass, 0x0000001; bits 15, 23, 25 flagged   Verilator 5.046
BIST, a stuck cell in each of 25 macros    ``make bist-gate``      26 of 26 runs, each fail bit alone         Verilator 5.046
                                           with all 25 bits
BIST on the RTL, each of 25 macros         ``make mbist-fault``    26 of 26 runs                              Verilator 5.046
four-state run after reset                 ``make xprop-netlist``  11 passed, 0 failed, 432 gate enables      Icarus 13.0
                                                                   known; bad netlist rejected
bench, synthesized and final netlists      sign-off ``gatesim``    24 of 24 (top, R12), 24 of 24              Verilator 5.046
                                                                   (partition, R09)
scan shift, partition, SS delays           ``make sdf-shift``      8 of 8 chains, scan path cell delays,      Icarus 13.0
                                                                   no wire delays
scan shift, partition, FF delays           ``sdf_sim.py``          8 of 8 chains, as above                    Icarus 13.0
                                           ``--corner fast``
scan shift, block, SS delays               ``make sdf-shift``      40 of 40 chains, as for the partition      Icarus 13.0
BIST with SDF                              (none)                  not run, see below                         (none)
=========================================  ======================  =========================================  ===============

Zero-delay runs
---------------

``make shift-sim`` built the partition in 249 s and the block in 674 s
and shifted a 64-bit pattern through every chain::

    8 passed, 0 failed
    shift_sim: PASS partition, 8 chains
    40 passed, 0 failed
    shift_sim: PASS top, 40 chains

``make bist-gate`` ran the block through the TAP with ``clk`` at
1.111 ns and TCK at 40 ns, from random register and memory contents,
once with good memories and once with a stuck cell in each of the
index map of ``u_part2``, bank 2 and the descriptor table. The same
build was then run with a stuck cell in each of the 25 macros
(``BIST_FAULTS`` set to 1 to 25)::

    bist_gate: good memories              status 0000001 after 29409 cycles, run 20 s: pass
    bist_gate: stuck cell in bit 15       status 0008001 after 29409 cycles, run 12 s: pass
    bist_gate: stuck cell in bit 23       status 0800001 after 29409 cycles, run 13 s: pass
    bist_gate: stuck cell in bit 25       status 2000001 after 29409 cycles, run 12 s: pass
    bist_gate: PASS 4 runs
    bist_gate: PASS 26 runs

The bench also reads IDCODE (0x05701001) and checks that done and the
fail bits clear with the request. ``make mbist-fault`` repeats the 25
faults on the RTL (``mbist_fault: PASS (26 runs)``).
``make xprop-netlist`` with both final netlists, after its self-test
rejected the stand-in netlist, gave::

    PASS clock-gate enables known (432 gates)
    11 passed, 0 failed

The sign-off command's ``gatesim`` check runs the block bench on the
synthesized and final netlists from three random starts and from all
ones, with cells from Liberty and no delay. It passed 24 of 24 in the
top's run R12, which read the same final netlist, and in the
partition's run R09.

SDF-annotated runs
------------------

SDF was written by OpenROAD's ``write_sdf`` from the routed databases
(``6_final.odb`` read with ``5_route.spef``, SS corner, 52 s for each
level) by ``scripts/gate/sdf_sim.py``, which then runs Icarus with the
platform's cell models. Verilator has no SDF support::

    %Warning-SPECIFYIGN: v.v:2:11: Ignoring unsupported: $sdf_annotate

Icarus needed four changes before it read the files, all made to copies
in the build folder:

* The platform models stop the compile at the asynchronous set and
  reset flop used by the TAP and the wrappers::

      asap7sc7p5t_SEQ_RVT_TT_220101.v:83: sorry: ifnone with an edge-sensitive path is not supported.

  Its three ``ifnone`` lines are dropped. The models exist for RVT
  only, and are copied for LVT and SLVT with the cell names changed.
* Icarus splits escaped SDF names at every dot and bracket
  (``Submodule u in port path not found!``, 986 times on the
  partition), so the flattened instance names are rewritten as plain
  identifiers in netlist and SDF alike.
* Its parser stops on the first conditional path
  (``Invalid/malformed COND``, then ``Too many errors: syntax error``).
  Conditional paths are replaced by the latest of them where an arc has
  no unconditional path, and timing checks, which Icarus does not run,
  are left out. Triples written as (min::max) take the max as typical.
* The annotator places each ``INTERCONNECT`` by a search of the whole
  scope. On the partition it read 21,191 of the 110,911 wire entries in
  15 minutes, about 23 a second, so the wires alone would take 80
  minutes per level, and 230 port wires failed
  (``Could not find intermodpath!``). Wire delays are therefore left
  out, and the runs carry cell delays only.

* The SRAM macros' paths name bus bits (``IOPATH clk rd_out[0]``), which
  the parser refuses (``Invalid/malformed IOPATH``, then ``Too many
  errors: syntax error``). These paths are left out, since the macro
  models hold no path to annotate.

Cell entries are annotated at about 30 a second. A first partition run
with all 42,681 cells reached the macro paths after 19 minutes and
stopped there. The runs that followed annotate only the cells that time
a shift: scan cells, lockup latches, output gates, and the buffers,
inverters and clock gates that feed their scan and clock pins, 8,351 in
the partition and 9,023 at the top, with the partition's set in each
copy. Other cells run at zero delay, which does not change a shift,
since every scan cell takes its scan input.

These runs first failed in every chain, with the SDF read without a
warning::

    chain 0 cycle 846 before the edge: scan_out x, expected 0
    sdf_sim: partition shift, slow SDF, 0 SDF warnings, run 378 s
    sdf_sim: FAIL 8 chains do not shift

The same models shift every chain when no SDF is read. A buffer
annotated with 40 ps alone still had not followed its input 1 ns later:
Icarus ignores the ``(TIMESCALE 1ps)`` line and reads the values in the
module's unit, nanoseconds, so every cell took tens of nanoseconds
against the 10 ns shift period. The script now writes the values in ns
with ``(TIMESCALE 1ns)``, and the partition's shift then passed with the
SS delays of the scan path::

    8 passed, 0 failed
    sdf_sim: partition shift, slow SDF, 0 SDF warnings, run 340 s
    sdf_sim: PASS partition shift

The same run with SDF written at the fast corner, where hold in shift is
tightest, also passed::

    sdf_sim: partition shift, fast SDF, 0 SDF warnings, run 357 s
    sdf_sim: PASS partition shift

The block's run annotates 42,427 cells in the top and the four
partition copies. Its first run had failed in all 40 chains in the same
way, and after the correction it passed::

    40 passed, 0 failed
    sdf_sim: top shift, slow SDF, 0 SDF warnings, run 1869 s
    sdf_sim: PASS top shift

The BIST with SDF was not run. Its 29,409 ``clk`` cycles through most of
the block's logic need the SDF of every cell, about 221,000 entries at
30 a second (two hours) before the first cycle, and Icarus simulates the
block at about 0.15 s a cycle at zero delay (``xprop-netlist``: 1,446
cycles in 3.5 minutes), so the run would take several hours more than
the session had. The BIST therefore rests on the zero-delay runs above
and on the flat timing of the mbist mode (R11), whose SS setup miss of
-69.9 ps lies on the crossbar path to a partition and not on the BIST.

What was not checked
--------------------

* The SDF-annotated shift carried cell delays on the scan path alone,
  without wire delays, so the margin it shows is that of the cells.
* The top's SPEF is that of R10's routing. The mesh laid again for R12
  added M8 and M9 straps only.
* Without wire delays the FF run does not show the hold margin where a
  chain leaves a partition through the spine's long scan wires.
* The BIST on an SDF-annotated netlist, for the reason above.
