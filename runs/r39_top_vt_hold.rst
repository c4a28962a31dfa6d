.. ======================================================================
.. r39_top_vt_hold.rst
.. The top's Vt hold round and its sign-off on RTL 91705fd
.. ======================================================================

R39: the top's Vt hold round and its sign-off on RTL 91705fd
============================================================

R38 left the top of RTL 91705fd one sign-off check short: hold -0.57
and -0.20 ps at FF at two scan inputs of one crossbar queue, on the
hold round's database with one hold buffer and one tie cell (run B),
and a hold round with six buffers whose in-place route did not finish.
This run goes on from R38's swap round database (``5_eco_setup.odb``,
flow of commit 6894c9e, built on R37's route), in the same clone and
build folder, on 12 threads. Only the stages after the swap round were
run again, at the commits named below.

1. The Vt hold round
--------------------

Both of run B's misses were paths from one queue register's QN to the
next one's SI through two RVT hold buffers, and a session of the
stage's own timing on run B's final database read them as sign-off did,
to 0.01 ps (-0.568 ps at ``head[6]``). In that session an RVT launching
register in place of the LVT one gave +8.8 ps at the endpoint and took
36 ps of setup from a path with 857 ps, and no wire changes with a Vt
swap. The swap round had never tried it: ``try_swap`` refuses every
master that ``DONT_USE_CELLS`` names, and that list holds ``SDF*``,
which is there to keep synthesis and repair from adding scan registers.

The new stage ``eco-vt-hold-top`` (``flow/scripts/eco_vt_hold.tcl``)
reads the hold round's routed, extracted database, takes each endpoint
under 3 ps at FF, worst first, and slows the cells of its data path a Vt
step at a time, launching register first, leaving the capturing
register as it is. A swap is kept if its endpoint improves, setup stays
at or above its worst before the round, the design's worst hold does
not fall, and no other endpoint of the round's list falls by more than
0.1 ps under where it was or under the margin. No cell moves and no wire
changes; ``make check-eco-wires-top`` compares the stage's database
with the hold round's with no net allowed to differ.

Two faults showed in trial sessions on run B's database and were mended
before the stage ran: a register's timing path starts at the clock
port, which the data path's start test took for an input port, so the
launching clock tree came first; and the database holds the registers'
names with their brackets escaped, so ``findInst`` by the timer's name
found none of them, and no register was tried. With both mended, the
trial on run B's database made 16 swaps and read hold +0.04 ps and
setup +16.3 ps (unchanged) in the stage's constraints.

The hold-pin list of the hold round (``flow/sptrsv_engine/hold_pins.txt``)
was emptied for try 1, and the round's 4 ps margin repair stays off
while a list file is given, so that the round only adds the tie cell
of R38.

2. Try 1: tie cell, Vt round (commit c74d44e)
---------------------------------------------

The hold round added the tie cell of R38 and no buffer: 17 nets in
place, 2 routed again in attempt 2, none left (569 s; stage hold -0.1
ps, setup +16.3 ps). The Vt round made 17 swaps, all to RVT: 15
launching registers of crossbar and ingress scan paths and two AO21
cells of ingress paths from the stream inputs; 15 of the 23 endpoints
under 3 ps reached it, and the 8 left were ingress registers fed from
the input ports, whose cells are RVT already (stage worst +0.03 ps;
sign-off read those endpoints at +14.5 ps in run B).

The top's ``signoff run`` (-j 12, ``--record``) gives **SIGNOFF PASS**,
29 checks (frozen, antenna, rebuilt, faults and record not applicable):
setup +21.8 ps (func, SS), hold +3.2 ps (FF, every mode), IR VDD
1.609% and VSS 1.812%, power 205.3 mW, 0 router violations, drc, lvs
and rtl (with the ``[[retimed]]`` entry of R38) passing.

The project checks of the final databases (``make signoff-checks``)
beside it: chains, shift (8 of 8 and 40 of 40), BIST through the TAP
(4 runs), Vt mix and floorplan checks and the stream ports against the
600 ps neighbour passed; **flat timing failed**: hold -3.7 ps at FF in
all four modes at ``u_dispatcher.done_slot_q[0]/D``, fed by
``u_part0``'s ``dsp_done_slot``, where sign-off read +32.6 ps. Flat,
that output leaves the partition 210 ps after its ``clk`` pin (from
``u_wrapper.output_cells[55]`` behind a wrapper clock gate); the
partition's FF view gives it one arc, 256 ps, its latest path, which
the top's timing takes for the earliest too. The path has no top cell
but the capturing register, so the Vt round cannot reach it.

3. Try 2: one hold buffer (commit e48d78a)
------------------------------------------

The dispatcher register's D pin went into the hold-pin list. The hold
round added the buffer (+10.8 ps there in the stage's session) and the
tie cell: 26 nets in place, 4 routed again in attempt 2 and 2 in
attempt 3, none left (672 s). The Vt round made the same 17 swaps
(stage hold +0.03 ps, setup +16.3 ps). Grid and finish as before.

``make check-eco-wires-top`` found the wires of every net but the
swap round's and the hold round's listed ones unchanged through the
rounds, and no wire changed by the Vt round (50,615 nets held, 0
rerouted, 0 differences).

The top's ``signoff run`` (-j 12, ``--record``, about 2,200 s) gives
**SIGNOFF PASS**, 29 checks:

==================  ==========================================================
Figure              Try 2
==================  ==========================================================
setup               +21.8 ps (func, SS; ``g_input[2].target[5]`` to
                    ``g_bank[2].u_queue.entry[60]/D``)
hold                +3.3 ps (FF, every mode), +21.2 ps at SS
power               205.3 mW at the workload (TT)
IR drop             VDD 1.609%, VSS 1.812% (limit 2%)
clock               latency 521.4 ps at SS, skew 82.6 ps
cells               50,170 placed; utilization 82.7% with the macros
routing             0 router violations; drc and lvs pass
rtl                 pass, 6 of 6, with the two ingress registers under
                    ``[[retimed]]``
==================  ==========================================================

The run wrote the top's figures into ``runs/signoff.csv``.

The project checks of the final databases (``make signoff-checks``,
beside the sign-off run):

==================  ==========================================================
Check               Try 2
==================  ==========================================================
flat timing         8 of 8 runs pass: setup +21.8 ps at SS, hold +3.3 ps at
                    FF (``g_input[0].entry[111]/SI``) and +20.2 ps at SS;
                    ``scan_en`` to 35,130 SE pins, worst setup 4,815.7 ps
                    and hold 42.1 ps
clock               insertion 584.0 ps at SS and 370.0 ps at FF; skew 81.4
                    ps at SS without derates (133.0 ps with them) and 61.0
                    ps at FF (93.2 ps)
chains, shift       chain table agrees with the netlists; 8 of 8 and 40 of
                    40 chains shift
BIST through TAP    pass with the memories good and a stuck cell in bits 15,
                    23 and 25 each flagged (0008001, 0800001, 2000001), 29,409
                    cycles
Vt mix              SLVT 12.1% (partition), 11.6% (top), 12.0% (block)
floorplan           pass at both levels: channels 11.83 um, 40 chains traced,
                    longest 892 cells against a limit of 901.9
stream ports        input setup +36.6 ps at SS, input hold +85.2 ps at FF,
                    output setup +367.9 ps, output hold +5.3 ps, with the
                    engine's mean arrival at 521.4 ps (SS) and 321.4 ps (FF)
four-state          no unknown at the stream and TAP outputs after reset, 772
                    clock-gate enables known, 11 of 11 (``make xprop-netlist``
                    on both final netlists)
==================  ==========================================================

The hand-off views of both levels (``make handoff``, 4 threads) were
written again from the final databases of R37's partition and this
top: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and one
SDC a mode (``runs/excerpts/handoff_views.txt``). The top's views give
its ``clk`` pin a latest clock tree path of 547.1 ps (rise) and 592.1 ps
(fall) at SS, and an earliest of 287.4 ps at FF.

The sign-off runs, the checks and the hand-off views ran in the run's
own clone and build folder, which also held R37's stages up to the
swap round; their outputs stay there, and excerpts of the logs are in
``runs/excerpts/r39_top.txt``.

4. Open
-------

The partition's timing views give each output one arc, its latest
path, so the top's own timing and sign-off read hold at the partition
outputs too well (36 ps at ``dsp_done_slot`` in try 1); only flat
timing reads it, and its misses go into the hold-pin list by hand.
Hold at FF stays thin: +3.3 ps in sign-off and flat.
