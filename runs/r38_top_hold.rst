.. ======================================================================
.. r38_top_hold.rst
.. The top's hold and tie rounds on RTL 91705fd, and its sign-off run
.. ======================================================================

R38: the top's hold and tie rounds on RTL 91705fd
=================================================

R37 left the top of RTL 91705fd routed with the 18 ps hold margin and
through its swap round (setup +25.7 ps, hold -6.1 ps at FF, 24 slew
violations, in the stage's own constraints), with its hold round
stopped unfinished. This run goes on from R37's databases, in the same
clone and build folder, on 12 threads: the tree and route stages are
R37's (flow of commit 842bcc9), and only the rounds after the route
were run again, at the commits named below.

1. The slew violations
----------------------

The 24 pins over their slew limit are all set pins (SETN) of the TAP's
flops, on one net that a TIEHIx1 cell drives: 58 set and reset pins
spread over 70 um, of which the 24 that lie together about 60 um from
the tie cell saw 366.8 to 391.8 ps in the stage's report, against
Liberty's 320 ps (sign-off: up to 355.5 ps at SS, 391.8 ps at FF). A
constant pin gets no edge, but sign-off's electrical check takes its
limits from Liberty and the SDC, so the hold round now also moves such
loads to a tie cell of their own (``eco_ties.tcl``, commit 3b4a32d; one
cell for each tie net at the centroid of its loads over the limit since
commit 63a99bc). In trial sessions on the swap round's database, one
cell a pin moved 1.6 um at most in legalization, and with one cell a net
the 24 pins moved to one new cell. In the hold round of run B (section 3)
the stage then read no slew violation after extraction, and sign-off's
electrical check passed.

2. The hold round
-----------------

====  ========  =========================  ==========================================
Try   Commit    Changes of the round       Result
====  ========  =========================  ==========================================
1     3b4a32d   67 hold buffers, 24 tie    793 nets in place; 158, 89, 62 and 49 nets
                cells (one a pin)          still too close to held wires after
                                           attempts 1 to 4 (58 min); stopped
2     0c72864   the same, routed with      the router reworked every net: a pin
                ``ECO_REROUTE=full``       without access (DRT-1231) in its 2nd
                                           pass, then 64 passes that stopped at 76
                                           violations, among them shorts of clock
                                           nets to VDD and VSS and to ``u_part2``;
                                           extracted setup +25.1 ps, hold +3.3 ps,
                                           0 slew violations; taken back
3     63a99bc   hold swaps also on paths   0 swaps (see below)
                from input ports, one tie
                cell a net
4     bdd12f2   hold swaps read each path  10 swaps, hold -4.7 ps; stopped
                from its start
5     6894c9e   hold swaps endpoint by     swap round: 148 hold swaps, 71 of the 101
                endpoint                   endpoints under 4 ps reach it, setup
                                           +16.3 ps, hold -2.6 ps; hold round: 31
                                           endpoints, 33 buffers, 1 tie cell, 339
                                           nets in place, 82 too close after the
                                           first attempt; stopped
6     2c0e1cb   each net routed in place   103 of the 339 nets too close after the
                with twice the spacing on  first attempt (94 corner spacing pairs);
                M2 to M5                   stopped, and taken back (7e0aa14)
====  ========  =========================  ==========================================

The in-place route holds every other net as a special net, and the
router leaves special wires out of its corner spacing check. So a net
that it routes beside a held one can pass its own check and still
stand too close at a corner, which the check after each attempt finds
and routes again. A quarter of the nets of the first attempt met a
held wire so, and a larger share of those routed again later, so at
that rate the ten attempts that the round allows do not reach zero.

Tries 3 to 5 found two faults in the swap round's hold swaps. A timing
path lists its pins from the endpoint back, and the round read them as
listed, so it took the launching register's clock tree for the data
path: no data cell of a hold path was ever tried (R36 swapped clock
buffers so, which ``drives_clock`` has since skipped), and a path from
an input port gave no cell at all. The worst miss after R37's swap
round (-6.1 ps) ran from the stream input port ``s_axis_tdata[148]``
into an ingress skid register, and 81 of the 101 endpoints under 4 ps
were ingress registers (``u_ingress.u_input.skid_data`` and
``out_data``). Read from the start, the round still judged each swap by
the design's worst hold alone, and so refused every swap off the worst
path. Swapping endpoint by endpoint (commit 6894c9e) slowed 74 cells
from SL to L and 74 from L to R, at a cost of 9.4 ps of setup (+25.7 to
+16.3 ps in the stage's constraints), and left 30 endpoints under
4 ps whose cells have no slower Vt within the setup floor.

3. Sign-off runs
----------------

The swap round of try 5 left -2.6 ps at FF in the stage's own session.
The top's ``signoff run`` (-j 13, without ``--record``) was then run on
that database, with the supply mesh and finish laid on it (``make
finish-top TOP_ROUTED=build/sptrsv_engine/5_eco_setup.odb -o
eco-hold-top``, commit 6894c9e), to see where sign-off itself misses
(run A, 1,749 s). **SIGNOFF FAIL**, 26 checks passed; failed:

==================  ==========================================================
Check               Run A, on the swap round's database
==================  ==========================================================
slack               hold -0.09 ps at FF in all four modes, at one endpoint of
                    15,496 (``u_bank_crossbar.g_bank[2].u_queue.entry[63]``,
                    scan input); setup +25.7 ps (func, SS)
electrical          the 24 tie-net pins of section 1 over 320 ps, at every
                    mode and corner (0.3555 ns at SS, 0.3918 ns at FF)
rtl                 2 of 7,338 registers' next states differ from the RTL:
                    ``u_ingress.hold`` and ``u_ingress.u_input.in_ready``;
                    one register of the final netlist, ``_76511_``, has no
                    partner in the RTL (see below)
record              bench cycles, exceptions, power, timed endpoints and wire
                    length differ from the committed record, which holds
                    release 1.0's top (the run was made without
                    ``--record``)
==================  ==========================================================

Passed: lock, placement, size, grid, structure, design, bench,
parasitics, equiv, corners, crossings, macros, coverage, gatesim, power
(205.3 mW), routing, ir (VDD 1.609%, VSS 1.812%), exceptions,
constrained, clocks, sdc, mutants, lvs, drc, levels and goals.

So the hold round's list of endpoints comes from sign-off's run
(``flow/sptrsv_engine/hold_pins.txt``, commit de359b0): one buffer in
front of each named pin, and the margin repair left out. With the one
endpoint and the tie cell, the round changed 2 cells and routed 31
nets in place, with 6, 5 and 2 nets routed again in attempts 2 to 4
and none left (954 s). The stage then read setup +16.3 ps, hold -0.6
ps at FF and no slew violation. Its ``signoff run`` (run B, -j 14,
``--record``, 2,076 s) gives **SIGNOFF FAIL**, 27 checks passed;
failed:

==================  ==========================================================
Check               Run B, on the hold round's database (1 buffer, 1 tie)
==================  ==========================================================
slack               hold -0.57 ps and -0.20 ps at FF in all four modes, at two
                    scan inputs of the same queue (``head[6]``, ``head[2]``);
                    setup +25.4 ps (func, SS)
rtl                 as in run A
==================  ==========================================================

Electrical passes (25 of 25), and so do drc, routing (0 router
violations), lvs, levels and the rest; power 205.3 mW, IR drop VDD
1.609% and VSS 1.812%, 50,170 placed cells. The run wrote its figures into
the clone's ``runs/signoff.csv``; they are not committed, since the top
is not signed off, and the record keeps release 1.0's top.

The two misses and the three endpoints under 1.5 ps (``g_bank[2]``
``entry[62]`` +0.6 ps, ``g_input[1]`` ``entry[13]`` +0.7 ps,
``g_input[3]`` ``entry[25]`` +1.2 ps) joined the list (commit
28580d0), and the round was run again (run C): 7 cells, 105 nets in
place, and 30, 26, 32, 21 and 41 nets routed again in attempts 2 to
6; it was stopped in its sixth attempt, so no database of it was
finished or signed off.

The ``rtl`` failure is new on this freeze. The final netlist's
``_76511_`` is already nameless in the top's synthesized netlist
(``1_synth.v``), where its ``src`` attribute points at the dispatcher's
register block of ``solve_state``, ``supernodes``, ``unknowns`` and
``error_q``. A trace of the routed database's connections shows that
its input cone is the dispatcher's solve-state logic (``solve_state``,
``supernodes``, ``panels_received``, the crossbar's queue counts and
arbiter pointers, ``bist_start`` and more) and that it feeds only
``u_ingress.hold``, ``u_ingress.u_input.in_ready`` and one scan input:
synthesis put part of those two registers' next-state logic behind a
register of its own. The sign-off configuration lists the two under
``[[retimed]]`` (``signoff/sptrsv_engine.toml``), so that what they
feed rests on sign-off's random runs. ``signoff run --only rtl`` on
run B's netlist with that entry: **PASS**, 6 of 6 items, 597 s. Why
synthesis did so on this RTL and not on RTL 2941335 was not
established.

4. Open
-------

The top is not signed off on RTL 91705fd. Two things stand in the
way: hold misses under 1 ps at scan inputs of one crossbar queue, which
move as the in-place route of each hold round changes the wires around
them, and the in-place route itself, which converges for a few dozen
nets (31 nets in four attempts) but not for a hundred (run C, 105 nets,
41 left after five attempts). The tie net's slew is mended (run B),
and the ``rtl`` check passes with the two ingress registers under
``[[retimed]]`` (a check run alone, not a full sign-off run). Flat
timing, the project checks and the top's hand-off views did not run on
this freeze.
