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
and M8 and M9 carry power only. The outline of the present final database
is 406.08 by 261.36 um (106,133 um2), read from its abstract in the
hand-off run (``runs/excerpts/handoff_views.txt``). Ports and packets are
given in *Sparse Triangular-Solve Engine: Interface*, and the design in
*Sparse Triangular-Solve Engine: Specification*. Macro origins are chosen
so that the macros' M4 pins fall on the engine's M4 tracks (0.048 um
pitch, 0.012 um offset), because a partition placed half a pitch off them
leaves pins that the router cannot reach.

The block is not signed off. The figures below are those of the present
databases of both levels, each with the run that produced it. The top is
to be placed and routed again with a reworked clock tree, so its clock
and timing figures will change.

2 Clock
=======

``clk`` enters on the south edge next to ``rst_n``. The chip's clock
spine delivers it to the block pin and balances each of the 16 engines
with its neighbours on the assumption that the engine clocks its
registers 600 ps after that pin. The block's own tree must therefore
reach every register, partitions included, within 600 ps, with a skew
within 100 ps. ``tck`` is asynchronous to ``clk`` and runs at up to
25 MHz.

The hand-off Liberty of each level gives the clock latency at its ``clk``
pin as its earliest and latest paths to a register. The values of the
present databases are listed below (rise and fall, in ps).

===================  ======  =================  =================
View                 Corner  Earliest register  Latest register
===================  ======  =================  =================
``sptrsv_engine``    SS      144.5 and 150.0    676.6 and 732.4
``sptrsv_engine``    TT      121.3 and 126.8    534.1 and 562.6
``sptrsv_engine``    FF      106.5 and 111.9    454.0 and 474.0
``solve_partition``  SS      219.4 and 226.3    308.3 and 317.9
``solve_partition``  TT      167.7 and 171.9    234.3 and 242.5
``solve_partition``  FF      138.0 and 141.1    193.4 and 201.4
===================  ======  =================  =================

Flat timing of both final databases (run R11) measured 746.0 ps of
insertion and 360.7 ps of skew at SS, and 489.7 ps and 243.8 ps at FF,
with the latest sinks at the bank SRAMs. Inside the partition the tree has
a mean of 294 ps and a skew of 77 ps at SS, and its latest flop is at 353
ps against its 300 ps share (R09). The partition's present view, after its
ECO, puts its latest register at 308.3 ps at SS. The engine therefore
misses the 600 ps that the spine assumes, and a chip spine built to 600 ps
would see the engine's registers up to 146 ps late. This is open until the
top is rebuilt.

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
ports-600ps`` runs it. Its results on the routed top of run R10 are
listed below.

=======================  =============  =============
Figure                   SS             FF
=======================  =============  =============
engine mean arrival      574.2 ps       348.3 ps
neighbour clock          600.0 ps       363.9 ps
ingress setup slack      +41.5 ps
ingress hold slack                      +52.3 ps
egress setup slack       +429.2 ps
egress hold slack                       -1.9 ps
=======================  =============  =============

Egress misses hold by 1.9 ps at the fast corner against that clock, and
the miss stays open until the top is rebuilt. The check has not been run
on the final database of the top, whose supply mesh was laid again after
R10 without changing its signal wires.

4 Resets
========

``rst_n`` and ``trst_n`` are asynchronous at the pins. The chip's reset
controller may assert and release them without synchronizing, because
``rst_n`` passes a two-stage synchronizer in the spine and ``trst_n``
resets the TAP directly. Their minimum lengths are listed below
(*Interface*, sections 3.2 and 3.3).

==========  ==================  ==========================================================
Reset       Minimum length      Condition and effect at the ports
==========  ==================  ==========================================================
``rst_n``   16 ``clk`` cycles   ``clk`` must run while it is low. It takes effect within 8
                                cycles of the falling edge and ends at most 8 cycles after
                                the rising edge. ``s_axis_tready`` and ``m_axis_tvalid``
                                are low throughout.
``trst_n``  2 ``tck`` periods   Acts without ``tck``. The core keeps running, and a BIST run
                                stops within 4 ``clk`` cycles.
==========  ==================  ==========================================================

The 16 cycles cover the two synchronizer stages, the reset pipeline to
the partitions and one open edge on every gated clock branch. Bank
contents survive a core reset. Each reset leaves the other domain
running.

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
one partition                              39.3 mW     partition sign-off, R09
one engine, four partitions included       212.2 mW    top sign-off, R11
one engine, on the present top database    212.0 mW    top power and IR on the R12 database
16 engines                                 3.39 W      16 times the R12 figure
=========================================  ==========  ========================================

5.2 Bumps and IR drop
---------------------

The engine is fed from bumps over the block at a 50 um pitch for each
rail, with the VDD bumps offset from the VSS bumps by 25 um in both axes.
The present outline holds 54 VSS and 40 VDD bumps (R11). Each bump sits
on a 16 um pad over four 1.6 um M9 straps of its own rail, and an M8 mesh
carries both rails every 12.5 um. The pad size is a project assumption,
since the specification gives only the pitch. The hand-off abstract gives
the M8 and M9 straps as the supply pins.

Static drop must stay within 3% per rail at 1.25 times the sustained
power, which is 2.4% at the sustained power. The two levels add, so the
budget is shared as listed below, with the measured drops.

===========  ===========  ===============  ==============================================
Level        Share        Measured         Run
===========  ===========  ===============  ==============================================
top          2.0%         1.85%            top power and IR on the R12 database, worst
                                           rail (VSS, 13.0 mV)
partition    0.4%         0.32%            partition's third sign-off run
sum          2.4%         2.17%            ``make ir-sum``
sum, 1.25x   3.0%         2.71%            ``make ir-sum``
===========  ===========  ===============  ==============================================

The drops are measured from ideal sources at the bump pads. The chip's
package and redistribution drop is not part of these shares.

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

The 40 chains hold 859.0 scan cells on average and 892 at most (runs
R18 and R19, *Sparse Triangular-Solve Engine: Test Description*,
section 2). The
partition chains (block chains 8 to 39) leave their partitions through
an AND with ``scan_en``, so they are low outside shift. In
scan shift ``tck`` is stopped and ``rst_n`` held constant. The four
partition wrappers and the memory BIST are reached through the TAP.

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
                       with the clock latency at the clock pins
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

8 What was run
==============

The hand-off run wrote the views of both levels from the present final
databases (``runs/excerpts/handoff_views.txt``). The partition's abstract
and Liberty are those of its own hand-off stage on its database after the
ECO, which the run gathered with the rest. The top's views come from its
database of run R12, whose clock tree was built against the partition's
views after its clock tree, while its Liberty reads the partition's
present views. That database predates the extraction in the finish
stage, so its SPEF was extracted once by hand with the same rules.
Sign-off has read the partition's abstract, Liberty and GDS at the top
(R11, R12). The partition's hand-off func constraints, read back on its
final database, gave the same worst setup and hold slack and total
negative slack as its mode file. What was not run is listed below.

=============================================  ============================================
Not run                                        Reason
=============================================  ============================================
the top's Liberty against flat timing          the top is to be rebuilt
the hand-off SDC files of the other modes      only the partition's func file was read back
the stream port check on the final top         the top is to be rebuilt (R10 stands)
16 engines in one TAP chain                    chip level, outside this block
chip-level IR drop with package and bumps      chip level, outside this block
=============================================  ============================================
