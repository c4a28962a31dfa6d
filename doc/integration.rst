.. ======================================================================
.. integration.rst
.. Notes for placing sptrsv_engine in the chip
.. ======================================================================

=============================================
Sparse Triangular-Solve Engine: Integration
=============================================

1 Block
=======

``sptrsv_engine`` is a hard block in ASAP7 with its own power grid up to
M9, and the accelerator places 16 of them. Each engine abuts a
host-interface neighbour on its south edge, which carries both streams,
and takes its test pins from the west edge. Signals are routed up to M7,
and M8 and M9 carry power only. Ports and packets are given in *Sparse
Triangular-Solve Engine: Interface*, and the design in *Sparse
Triangular-Solve Engine: Specification*. Macro origins are chosen so that
the macros' M4 pins fall on the engine's M4 tracks (0.048 um pitch,
0.012 um offset), because a partition placed half a pitch off them
leaves pins that the router cannot reach.

The hand-off abstract of the present top gives 406.944 by 261.36 um
(106,359 um2, 1.0636e+05 um2 in the sign-off figures of runs R26 and R31), and
the partition's 132.192 by 123.12 um.

Release 1.0 is commit 89244c7 (tag ``v1.0``). On it, one ``make
signoff`` with the release bars in a clean checkout gave SIGNOFF PASS
at both levels and passed every project check it runs (run R33). That
make kept the stages that runs R28, R30 and R31 had built in the same
clone from the same inputs, so it did not start from an empty build
folder; the block counts as signed off in the project's full sense only
once such a make passes from an empty build folder, which has not been
done (about 8.3 h on the build machine with the present schedule, run
R36 record, section 3).

The figures below come from the present databases, both on the RTL of commit 2941335: the partition of run R30 (its own clock
tree routed from a clean clone, with one clock delay buffer moved by an
ECO stage for IR drop) and the top of run R31 (built on that partition,
with its tree timed against the chip spine's point). Each figure names
the run that measured it. Where R30 and R31 did not measure a figure,
the older one is kept with its run, and the text says so.

2 Clock
=======

2.1 Clock pins and the spine
----------------------------

``clk`` enters on the south edge next to ``rst_n``. The chip's clock
spine delivers it to the block pin and balances each of the 16 engines
with its neighbours on the assumption that the engine clocks its
registers 600 ps after that pin. The block's own tree must therefore
reach every register, partitions included, within 600 ps, with a skew
within 100 ps. ``tck`` is asynchronous to ``clk`` and runs at up to
25 MHz.

Each partition's ``clk`` pin is on its spine edge, between its request
and response pins. The top's tree runs a trunk up the spine to the four
partition pins and balances the top's registers and SRAMs to the
partitions' register arrivals. The trunk carries delay buffers so that
the engine's mean arrival comes near the spine's 600 ps, and the stream
output registers sit on a later branch of their own. At the tree stage
of run R31 the partition pins were reached 292.1 ps after the block pin
at SS (latest), the top's register branches at 530.4 to 574.1 ps and
the stream output branch at 563.1 to 581.6 ps (estimated wires).

2.2 Latency in the Liberty views
--------------------------------

The Liberty view of each level gives the clock latency at its ``clk``
pin as its earliest and latest paths to a register. The values are
listed below (rise and fall, in ps), each with the run that wrote the
view.

===================  ======  ================  ================  ======
View                 Corner  Earliest          Latest            Run
===================  ======  ================  ================  ======
``solve_partition``  SS      211.6 and 225.7   270.6 and 282.0   R30
``solve_partition``  TT      157.9 and 165.7   206.3 and 215.4   R30
``solve_partition``  FF      128.1 and 132.0   172.2 and 181.2   R30
``sptrsv_engine``    SS      457.9 and 495.0   542.5 and 588.7   R31
``sptrsv_engine``    TT      345.5 and 365.3   409.1 and 434.9   R31
``sptrsv_engine``    FF      282.0 and 293.3   338.4 and 356.7   R31
===================  ======  ================  ================  ======

The partition's latest register lies inside its 300 ps share at every
corner. The timer's model writer picks the earliest and latest sink of
the top with each partition's own latency added, but writes only the
arrival at that partition's clock pin, so views before R26 gave the top
122 to 181 ps where the registers are reached at 350 to 490 ps. The
views script now writes the full latency through the partition in its
place. Like every other arc of the views, these figures carry no
derate, so they read up to about 5% less than flat timing, which
applies the constraints' derates (section 2.3).

2.3 Flat insertion and skew
---------------------------

Flat timing reads both final databases together with their extracted
parasitics (``make timing-flat``). Its clock figures on the partition
of R30 and the top of R31 are listed below. Insertion carries the
constraints' OCV derates; skew is the spread of the arrivals without
them, and the figure with the late derate at the latest pin and the
early one at the earliest, which counts the derate over the whole path
including the shared trunk, is given beside it.

===============================  ========  ========  =======  ======
Figure                           SS        FF        Limit    Run
===============================  ========  ========  =======  ======
latest register, func            579.2 ps  360.6 ps  600 ps   R31
skew, func, capture and mbist    83.9 ps   57.5 ps   100 ps   R31
skew, shift                      75.4 ps   57.5 ps   100 ps   R31
skew with the derates, func      134.9 ps  89.0 ps   none     R31
===============================  ========  ========  =======  ======

Every register of the block is clocked within the 600 ps that the spine
assumes, and the skew passes in every mode at both corners (R26, with
the derates: 143.8 ps at SS). The engine's mean register arrival is
510.1 ps at SS and 309.8 ps at FF (R31), against 429.8 ps at SS in
R26. Section 3.2 gives the effect on the stream ports.

3 Port timing
=============

3.1 Budgets
-----------

Every port budget counts from the block's mean clock arrival: the input
and output delays are referred to the register whose ``clk`` (or
``tck``) arrival lies nearest the mean of all registers of that clock,
at each corner. The budgets that sign-off uses are listed below.

==========================  ======================  ======================  ============
Ports                       Input delay             Output delay            Clock
==========================  ======================  ======================  ============
``s_axis_*``, ``m_axis_*``  500 ps                  450 ps                  ``clk``
``rst_n``                   500 ps, at most         none                    ``clk``
                            1111 ps to the first
                            synchronizer stage
``scan_*``, ``test_mode``   4 ns in shift mode,     4 ns in shift mode,     ``clk``
                            500 ps otherwise        450 ps otherwise
``tdi``, ``tms``,           16 ns (40% of the       16 ns at ``tdo``        ``tck``
``trst_n``                  TCK period)
==========================  ======================  ======================  ============

Each input is driven by a BUFx4 cell, and each output loads 5 fF (10 fF
on ``tdo`` and the scan outputs). Setup uncertainty is 35 ps and hold
uncertainty 8 ps, with 5% on-chip variation on cells and nets.

3.2 Stream ports against the host interface
-------------------------------------------

The host-interface neighbour registers the streams on the chip's clock,
600 ps after the engine's ``clk`` pin at SS, rather than on the engine's
own mean arrival. Design review finding DR-14 therefore added a second
check of the stream ports: the same budgets (500 ps in, 450 ps out),
timed against a neighbour clock at 600 ps from the pin at SS, and at the
fast corner at 600 ps scaled by the engine's own tree. ``make
ports-600ps`` runs it. Its results on the final top of run R31, with
the final extraction, are listed below.

=======================  =============  =============
Figure                   SS             FF
=======================  =============  =============
engine mean arrival      510.1 ps       309.8 ps
neighbour clock          600.0 ps       364.4 ps
ingress setup slack      +29.0 ps
ingress hold slack                      +92.2 ps
egress setup slack       +383.1 ps
egress hold slack                       +5.8 ps
=======================  =============  =============

Both directions pass (R26: -71.2 ps ingress setup, -75.0 ps egress
hold). The top's tree delays its trunk so that the engine's mean
arrival comes near the neighbour's, puts the stream output registers on
a later branch, and, once the tree is built, the implementation
constraints time the stream budgets against a virtual clock at the
spine's 600 ps as well, so that repair sees both references. Sign-off's
mode files keep the budgets against the engine's own mean.

4 Resets
========

``rst_n`` and ``trst_n`` are asynchronous at the pins. The chip's reset
controller may assert and release them without synchronizing, because
``rst_n`` passes a two-stage synchronizer in the spine and ``trst_n``
resets the TAP directly. Their minimum lengths are listed below
(*Interface*, sections 3.2, 3.3 and 10.3).

==========  ==================  ==========================================================
Reset       Minimum length      Condition and effect at the ports
==========  ==================  ==========================================================
``rst_n``   16 ``clk`` cycles   ``clk`` must run while it is low. It takes effect within 8
                                cycles of the falling edge and ends at most 8 cycles after
                                the rising edge. ``s_axis_tready`` and ``m_axis_tvalid``
                                are low throughout.
``trst_n``  2 ``tck`` periods   Acts without ``tck``. The core keeps running, and a BIST run
                                stops within 5 ``clk`` cycles of the falling edge.
==========  ==================  ==========================================================

The 16 cycles cover the two synchronizer stages, the reset pipeline to
the partitions and one open edge on every gated clock branch. Bank
contents survive a core reset. A core reset ends a BIST run and leaves
its request as it was, so a request held through the reset starts no
new run until the TAP clears and sets it again (*Interface*, section
10.4). Each reset leaves the other domain running.

5 Power
=======

5.1 Power at the sustained workload
-----------------------------------

Power is taken at the sustained solve (w = 16, h = 72, 7,726 FMAs per
1,000 cycles), with the activity of that bench run. The figures are
listed below. They are estimates, because the SRAM macros count only
with the power that the specification states for them and glitch power
is left out.

=========================================  ==========  ========================================
Figure                                     Power       Run
=========================================  ==========  ========================================
one partition                              40.1 mW     partition sign-off, R30
one engine, four partitions included       215.1 mW    top sign-off, R31
16 engines                                 3.44 W      16 times the R31 figure (215.10 mW)
=========================================  ==========  ========================================

The top's sign-off adds each partition copy from the partition's own
run through its levels check. The partial top run of R19 left that
check out and read 54.4 mW, which omits the four partitions and is not
the engine's power.

5.2 Bumps and IR drop
---------------------

The engine is fed from bumps over the block at a 50 um pitch for each
rail, with the VDD bumps offset from the VSS bumps by 25 um in both axes.
The outline of run R11 held 54 VSS and 40 VDD bumps. No later run has
counted them again, and the list of feed points that sign-off reads was
last generated with the mesh of R11. Each bump sits on a 16 um pad
over four 1.6 um M9 straps of its own rail, and an M8 mesh of 1.92 um
straps carries both rails every 12.5 um. The pad size is a project assumption, since the
specification gives only the pitch. The hand-off abstract gives the M8
and M9 straps as the supply pins.

Static drop must stay within 3% per rail at 1.25 times the sustained
power, which is 2.4% at the sustained power. The two levels add, so the
budget is shared as listed below, with the measured drops.

===========  ===========  ======================  ==============================================
Level        Share        Measured                Run
===========  ===========  ======================  ==============================================
top          2.0%         VSS 1.9101% (13.4 mV)   top sign-off, R31, at 215.1 mW
partition    0.4%         0.333%, worst rail      partition sign-off, R30
sum          2.4%         2.243%                  ``make ir-sum``, R30 and R31
sum, 1.25x   3.0%         2.804%                  ``make ir-sum``, R30 and R31
===========  ===========  ======================  ==============================================

The top's drops fell below its share when the M8 straps widened from
1.6 to 1.92 um (R21: VSS 2.0104%; R24: VDD 1.6937%). The drops are measured from
ideal sources at the bump pads. The chip's package and redistribution
drop is not part of these shares.

6 Test access
=============

6.1 TAP in the chip's chain
---------------------------

The TAP is an IEEE 1149.1 TAP, meant to be daisy-chained with the chip's
other TAPs. Its figures for the chain are listed below (*Sparse
Triangular-Solve Engine: Test Access*, section 5).

=============================  ==================================================
Item                           Value
=============================  ==================================================
instruction register           4 bits, Capture-IR loads 0b0001
reset instruction              IDCODE, 32 bits, 0x05701001
bypass                         1 bit, for BYPASS and every unlisted code
``tck``                        at most 25 MHz
``tdo``                        changes on the falling edge of ``tck``
``tdo`` outside Shift-IR and   driven low, no enable
Shift-DR
=============================  ==================================================

With the 16 engines in one serial chain, the instruction path is 64 bits
and the bypass path 16 bits. Each engine's ``tdo`` may feed the next
TAP's ``tdi`` directly. Where the chip instead selects engines onto a
shared TDO line, it must gate or multiplex each ``tdo``, because the block
has no TDO enable and drives the pin low in every state but Shift-IR and
Shift-DR.

6.2 Test pins
-------------

The test pins are on the west edge, within the 12 um where the channel
between the two west partitions meets the edge. Their connections are
listed below.

==================  =====================================================================
Pin                 Connection
==================  =====================================================================
``scan_in[39:0]``   chain inputs from the chip's scan network, 100 MHz shift on ``clk``
``scan_out[39:0]``  chain outputs to the chip's scan network
``scan_en``         high in shift, low in capture and in functional use
``test_mode``       high in shift and capture, low in functional use (no load inside)
TAP pins            ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``, chip TAP chain (6.1)
==================  =====================================================================

The 40 chains hold 859.0 scan cells on average and 892 at most, 103.8%
of the mean (chain tables regenerated from the final netlists of runs
R30 and R31, *Test Access*, section 2.6). The partition chains (block
chains 8 to 39) leave their partitions through an AND with ``scan_en``,
so they are low outside shift. In scan shift ``tck`` is stopped and
``rst_n`` held constant. The four partition wrappers and the memory BIST
are reached through the TAP.

7 Hand-off views
================

``make handoff`` gathers the views of both levels in ``build/handoff``,
one folder per level, from the final databases. Every view is built
from the repository by the flow, none is committed. The views are listed
below.

=====================  ================================================================
View                   Content
=====================  ================================================================
GDS                    the final layout, the top with the partition merged
LEF                    abstract with pins and one obstruction per layer. The top's M8
                       and M9 shapes are given as its VDD and VSS pins, and M1 to M7 are
                       obstructed. The partition's M6 straps are its supply pins.
Liberty                SS, TT and FF, each written in an OpenROAD session of its own,
                       with the clock latency at the clock pins and the cells' 320 ps
                       ``max_transition`` on every input pin
netlist                the final netlist
SPEF                   one extraction of the final database. The platform's rules have
                       one corner, which serves SS, TT and FF.
SDC                    one file per mode (func, shift, capture, mbist), written by the
                       timer from the mode constraints on the final database
=====================  ================================================================

The Liberty views are written from the constraints without a driving
cell on the clock ports, because the timing model would otherwise count
the driver into every arc. With several corners loaded, the fast view
took the slow corner's clock-to-output delays and hid hold, so each
corner has its own session. The top's views read the partition's view
of the same corner. In the SDC files, each budget of section 3.1 is
referred to the register nearest the mean arrival, named as a reference
pin, so they need no sign-off procedure to be read.

``make handoff`` wrote the views of both levels from the final
databases of R30 and R31, in the clean clone.

The partition's views give each input a single setup and hold value,
made with a BUFx4 driving the pin. A slower edge at a partition pin
delays the partition's port buffer by more than the view shows, so the
top's timing through the views is optimistic for such pins (R24: +45.9
ps in the top's timing, -5.9 ps flat, at 186.5 ps on
``u_part2/req_ready``). The top's swap round speeds up the drivers of
pins over 120 ps at SS, and flat timing is the judge of paths into the
partitions. The engine's own views carry the same kind of check, so
the chip should drive the engine's inputs with edges near a BUFx4's.

8 What was run
==============

8.1 Runs on the present databases
---------------------------------

The runs on the partition of R30 and the top of R31 are listed below
with their results. Run R33 (``make signoff SIGNOFF_FLAGS=--release``
on the release commit) repeated both sign-off runs with the release
bars and every project check in the table but ``make handoff`` and the
SDF runs on the same databases, with the same results: SIGNOFF PASS,
28 checks for the partition and 30 for the top.

=====================================  ==============================================================
Run                                    Result
=====================================  ==============================================================
partition sign-off, R30 and R31        SIGNOFF PASS, 28 checks in R30 (``lock`` included) and 27 in
                                       the make's run. Setup +41.9 ps and hold +0.5 ps in every mode
                                       and corner; routing, DRC, LVS, equivalence, the bench, the
                                       gate-level bench (24 of 24), mutants, coverage, clocks,
                                       electrical, power and IR (0.333%) pass.
top sign-off, R31                      SIGNOFF PASS, 29 checks in one run. Setup +26.4 ps, hold
                                       +1.8 ps, routing, DRC, LVS, levels, IR, clocks (32 of 32),
                                       macros, equivalence, the bench, the gate-level bench,
                                       mutants and coverage pass.
``make timing-flat``, R31              8 of 8 runs pass: setup +26.4 ps at SS, hold +1.8 ps at FF.
                                       Clock figures in 2.3.
``make ports-600ps``, R31              clean, see 3.2
``make ir-sum``, R31                   pass, 2.243% against 2.4% (section 5.2)
``make chain-list``, R31 (the make)    pass, tables regenerated, longest chain 103.8% of the mean
``make shift-sim``, R31 (the make)     8 of 8 partition chains and 40 of 40 block chains shift on
                                       the final netlists (zero delay)
``make bist-gate``, R31 (the make)     pass, 25 macros, with a stuck cell in bits 15, 23 and 25
                                       each flagged (zero delay)
``make xprop-netlist``, R31            pass, 11 of 11 on both final netlists
``make final-checks``, R31             pass, SLVT 12.1% of the block, channels 11.83 um
``make handoff``, R31                  every view of both levels written
``make sdf-bist``, R34 and R35         pass with SS (R34) and with FF (R35) cell delays on every
                                       cell, 29,409 cycles, on the final netlists of R30 and R31
                                       (R32: SS, on those of R25 and R26)
``make sdf-bist-fault``, R35           a stuck cell in status bit 15 flagged with SS cell delays on
                                       every cell (0008001)
``make sdf-shift``, R34                8 of 8 and 40 of 40 chains shift with SS and with FF cell
                                       delays on the scan path
=====================================  ==============================================================

8.2 Open misses
---------------

No target measured by sign-off or by the project's scripts misses on
the present databases. The partition mutant of line 181 survives the
partition bench and is proved unreachable from the partition's ports;
only the panel buffer's unit witness catches it (*Test Description*,
sections 5.3, 5.6 and 5.7). Hold at FF is thin at both levels (+0.5 ps in the
partition, +1.8 ps at the top and flat).

8.3 Not run
-----------

What was not run is listed below.

=============================================  ============================================
Not run                                        Reason
=============================================  ============================================
``make signoff`` from an empty build folder    R33 ran in one go on the release commit but
                                               kept the stages of R28, R30 and R31; a full
                                               run adds up to about 8.3 h, more than one
                                               session. Without the partition's reroute,
                                               about 5.8 h, but the top then missed hold
                                               (R36)
BIST with SDF wire delays, or failing at FF    Icarus annotates about 30 cells a second,
                                               and the interconnect entries multiply that;
                                               the failing macro was run at SS alone (R35)
the top's Liberty against flat timing          compared for the clock latency alone
                                               (section 2.2), not for the port arcs
the hand-off SDC files of the other modes      only the partition's func file was read back,
                                               in the hand-off run
16 engines in one TAP chain                    chip level, outside this block
chip-level IR drop with package and bumps      chip level, outside this block
=============================================  ============================================
