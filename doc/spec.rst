.. ======================================================================
.. spec.rst
.. Specification, floorplan and clocking of sptrsv_engine
.. ======================================================================

==============================================
Sparse Triangular-Solve Engine: Specification
==============================================

1 Design
========

``sptrsv_engine`` solves a unit-triangular sparse system T x = b in FP32
for a circuit-simulation accelerator that carries 16 of these engines.
The host factors the matrix, scales every panel to a unit diagonal,
orders the supernodes by elimination-tree level and refines in double
precision. The engine holds up to 8,192 unknowns. Forward and backward
sweeps look alike to it, because the host presents every panel with its
own columns first.

The block is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V,
100 C). It contains four identical hardened partitions, ``solve_partition``
(instances ``u_part0`` to ``u_part3``), around a top-level spine that holds
the ingress decoder, the dispatcher, the bank crossbar, four x/b banks,
the egress streamer, the TAP and the top memory BIST, with 25 SRAM
macros. The planned size is that of the first synthesis: about 40,600
cells in each partition and 43,750 in the spine, about 206,000 in all,
against a first estimate of 122,000 (section 3.4).

What is seen at the ports, the packet formats, the arithmetic and the
ordering rules are given in *Sparse Triangular-Solve Engine: Interface*.
This document cites that interface by section and does not repeat it.

2 Operation
===========

2.1 A solve
-----------

A solve begins with a CONFIG packet that gives the number of unknowns and
the number of supernodes (*Interface*, section 4.2). The host then sends
the right-hand side as RHS packets, the supernode descriptors and the
panels. Every descriptor takes an entry of the dispatcher's 256-entry
table, and the entry is freed when the header of its panel is accepted.
The descriptor's first column, width and height travel to the partition
with the LOAD message (*Interface*, section 9.1), so a partition never
reads the table. Its level stays in the dispatcher, which alone uses it.

Each PANELS packet carries the panels of two supernodes, one in each
128-bit half of every beat, for two partitions with a free slot. A
partition writes its half into the loading slot at 128 bits a cycle while
its lanes read the solving slot at 64 bits a cycle, so the stream runs at
full rate with one beat buffered per partition. Only the last panel of a
level travels alone.

A supernode is solved in two steps on the partition's FMA lanes. The
diagonal block is solved column by column, and the off-diagonal block then
forms one update per row below the block, which is sent to the bank that
owns the row. The exact order of operations is that of *Interface*,
section 5.2. The solved x values are written back in place of b.

2.2 Level barrier and end of solve
----------------------------------

The dispatcher hands the panels of one level to any partition with a free
slot. It starts no supernode of level L + 1 until every supernode of level
L has pulsed ``dsp_done`` and the crossbar reports idle in the same cycle
(*Interface*, section 7.3). Panels of level L + 1 are loaded during the
barrier. Because levels never decrease in the stream, every level-L panel
is ahead of the first level-(L + 1) panel, so the barrier always opens.

The solve ends when every supernode announced by the configuration has
been solved or dropped and the crossbar is idle. Egress then streams x on
its own, and ``s_axis_tready`` is held low until the last egress beat
(*Interface*, section 7.4).

2.3 Rules that the design adds
------------------------------

The protocol models of section 10 showed three timing rules that the
interface leaves to the implementation. The RTL must keep them.

* ``dsp_done`` is pulsed no earlier than the cycle after the transfer of
  the slot's last request on the request port. The crossbar's idle output
  counts every register between a request port and a bank pipeline, and
  the dispatcher combines its done count and that idle output in one
  cycle, with no register on idle in between.
* The ingress decoder accepts no PANELS header while an earlier RHS or
  RAW_WRITE word is still waiting for its bank. This keeps a partition's
  first read of b behind the host's write of the same row.
* A LOAD goes to the lower-numbered free slot (*Interface*, section 9.1),
  which both sides must judge from the same cycle. The dispatch and done
  wires between the dispatcher and the partitions therefore carry no
  register stage. If the spine needs one for timing, the dispatcher must
  not send a LOAD to a partition while a ``dsp_done`` of that partition
  is still on its way.

The host must send b of a row before the panel of any supernode that reads
or updates that row. *Interface*, section 7.2 states this for updates, and
the same holds for the read of b(f + i) in step 1 of section 5.2.

3 Units and pipeline
====================

3.1 Units
---------

The units are listed below with their placement and main storage.

=========================  =========  ==================================================  =======================
Unit                       Level      Function                                            Storage
=========================  =========  ==================================================  =======================
``ingress_decoder``        top        packet parse, panels to partitions, b to banks      beat buffers
``dispatcher``             top        descriptor table, slot assignment, level barrier    one 256x64
``bank_crossbar``          top        requests of 4 partitions to 4 banks, responses      queues
``xb_bank`` (4)            top        x/b words with SEC-DED, FP32 accumulate             one 2048x39 each
``egress_streamer``        top        reads x from the banks, error flags                 beat buffer
``tap_controller``         top        IEEE 1149.1 TAP, wrapper serial port driver         ``tck`` registers
``mbist_controller``       both       March C- on the local macros                        counters
``partition_wrapper``      partition  IEEE 1500-style WIR, WBY and boundary cells         ``wrck`` and ``clk``
``panel_buffer``           partition  two panel slots and the row-index map               four 256x64, one 256x32
``supernode_sequencer``    partition  diagonal and off-diagonal schedules                 x registers
``fma_lane`` (``LANES``)   partition  pipelined FP32 fused multiply-add                   pipeline
``update_unit``            partition  row accumulators, bank requests, write-back         queues
=========================  =========  ==================================================  =======================

``LANES`` is 2. The range 1 to 2 is accepted, because the ingress stream
feeds no more than two lanes per partition. Cells are counted at the first
synthesis and ``LANES`` is then fixed within that range.

3.2 Fixed latencies
-------------------

Two loops cannot be pipelined away, and both are held to 8 cycles. Each is
written as an assertion in the RTL (``supernode_sequencer`` and
``xb_bank``), so every RTL and netlist run checks it.

The column recurrence runs from an FMA result to the next FMA that uses it
as x(k). Its cycles are shown below.

=======================  ======
Step                     Cycles
=======================  ======
FMA pipeline             5
broadcast register       1
operand select           1
spare                    1
total                    8
=======================  ======

3.3 Bank pipeline
-----------------

Each bank has one single-port 2048x39, so an accumulate uses the port
twice. A free-running phase bit, cleared by reset, splits the port into
read cycles and write cycles. Cycle 0 is the cycle in which the bank
accepts a request. The stages are listed below by cycle.

=====  =======  ===========================================  ===================  ==========
Cycle  Stage    Accumulate                                   Read                 Write
=====  =======  ===========================================  ===================  ==========
0      accept   hazard and phase check                       same                 same
1      AR       SRAM read                                    SRAM read            SRAM write
2      RD       read data captured                           same
3      DC       SEC-DED check and correct, operand select    same
4      ADD1     adder stage 1                                response leaves
5      ADD2     adder stage 2
6      ADD3     adder stage 3
7      ENC      sum valid, SEC-DED encode, poison pattern
8      WR       SRAM write
=====  =======  ===========================================  ===================  ==========

An accumulate is accepted only in phase 0, so it reads in a phase-1 cycle
and writes 7 cycles later in a phase-0 cycle. The word is in the SRAM at
the edge that ends cycle 8. Reads and writes use the port in their cycle
1. One accepted in phase 1 would use a write cycle, so it waits while an
accumulate stands in ENC. Nothing stalls after acceptance. A request that
cannot run every stage waits in its crossbar queue, under the rules below.

==========================  ==============================================================
Request to word w           Refused while
==========================  ==============================================================
accumulate                  phase is 1, or an accumulate to w is in AR, RD or DC
read                        phase is 1 and ENC holds an accumulate, or an accumulate to w
                            is in AR, RD or DC
write (x, RHS or raw)       phase is 1 and ENC holds an accumulate, or any request to w
                            is in AR to ENC
==========================  ==============================================================

The operand of an accumulate, and the data of a read, is selected in DC
from the youngest source that holds word w. The sources are listed below
with the distance, in cycles, from the older accumulate's acceptance at
which each one serves.

===========================  ========  ==============================================
Source                       Distance  Note
===========================  ========  ==============================================
ENC (adder output)           4
WR register                  5         reads only, accumulates are an even distance
last-written register        6         the older sum was written in the cycle before
SRAM, corrected              8 or      the SRAM already holds the older sum
                             more
===========================  ========  ==============================================

Distances 1 to 3 are refused, and 7 is refused by the phase rule. The
last-written register holds the most recent SRAM write of any word, with
its poison bit, and a raw write clears it because a raw word must be
decoded. A memory BIST run writes the SRAM around that register, so the
host must write every row again after a BIST run, as it must anyway
because the contents are lost.

The port allows one accumulate every two cycles per bank, and the
same-word spacing that follows is four cycles between accumulates. Reads,
x write-backs, RHS and raw writes and egress reads take the port cycles
that accumulates leave.

A request reaches a bank through the bank's two-entry crossbar queue,
which takes at most one request a cycle from the six requesters listed
below. Every request to the bank is withdrawn while its queue is full.

=========  ==========================================================
Requester  Source
=========  ==========================================================
0 to 3     partition 0 to 3, its oldest request for the bank
4          ingress write register (RHS and raw words)
5          egress read register
=========  ==========================================================

The queue's arbiter (``bank_arbiter``) is round-robin. It grants the
first request at or after its pointer, taking the requesters in the
order pointer, pointer + 1 and so on, with 0 after 5. The pointer then
moves one past the winner (to 0 after 5). It holds in a cycle with no
request and is cleared by the core reset. A held request is therefore
granted after at most 5 grants to other requesters. Cycles with a full
queue grant nothing and leave the pointer, so they do not count. The
order is free at the block ports (*Interface*, section 7.2), so this
rule is verified at the arbiter's own ports.

3.4 Size at synthesis
---------------------

The first estimate planned 26,000 instances in each partition and 18,000
in the spine, 122,000 in all. The first synthesis of the full design, in
the flow's flat synthesis of each level, gave 40,569 cells in a partition
and 43,758 in the spine, 206,034 in all with four partitions. The
partition is 1.56 times its estimate, the spine 2.43 times and the block
1.69 times. The planned size is corrected to those counts: about 40,600
cells per partition, 43,750 in the spine and 206,000 in all, with
``LANES`` at 2. One lane per partition would save about 7,200 cells in
each partition, but it halves the lane bound of section 7 to 4 FMAs a
cycle, below the 7.4 that the sustained workload needs.

The counts by unit come from a second synthesis of each level that keeps
every module, with the flow's libraries, flop map and ABC script (``make
unit-cells``). They are generated into the tables below.

.. include:: generated/unit_cells.rst

The large units, and why they are large, are listed below.

========================  ===================================================================
Unit                      Reason
========================  ===================================================================
``update_unit``           Each slot keeps b, y and x of its own columns in even and odd row
                          banks with the poison bit, and the unit holds the broadcast and
                          step registers, one accumulate queue per lane and the bank request
                          queue. The multiplexers that select both lanes' operands from these
                          registers take most of the cells beside the 3,910 flip-flops.
``fma_lane`` (2)          A fused FP32 multiply-add (24 by 24 bit product, alignment, add,
                          normalization and rounding) pipelined for 1.111 ns at the slow
                          corner, about 7,200 cells per lane.
``panel_buffer``          The 128-bit write and 64-bit read paths of the two slots, the index
                          staging entries and the BIST multiplexers of its five macro
                          wrappers.
``xb_bank`` (4)           Each bank has an eight-stage pipeline with a three-stage FP32 adder,
                          a SEC-DED check and correction and a SEC-DED encoder, and the
                          forwarding registers and hazard checks of section 3.3.
``ingress_decoder``       The 256-bit input buffer, one panel half-beat buffer with a skid
                          entry for each partition, and the bank write path for RHS and raw
                          words.
``bank_crossbar``         Three request slots for each of four partitions and a two-entry
                          queue for each bank, with 47-bit entries. The response registers
                          sit in the partitions, as their response input stage.
``dispatcher``            The two-stage descriptor check (products and range checks), the
                          look-ahead registers, the slot state of four partitions and the
                          level barrier.
``egress_streamer``       Two beats of response space for each bank, the beat assembly and
                          the 256-bit output register.
========================  ===================================================================

4 Memories
==========

Every macro is a fakeram model of the ASAP7 platform of the flow, behind a
wrapper module that holds the BIST multiplexer. Their timing views are
typical only, so every figure that rests on them is an estimate. The
macros are listed below.

====================  ===================================  =====  ===============
Macro                 Use                                  Count  Size (um)
====================  ===================================  =====  ===============
``fakeram_256x64``    panel slots, four per partition      16     16.72 x 42.0
``fakeram7_256x32``   row-index map, one per partition     4      8.36 x 42.0
``fakeram_256x64``    descriptor table                     1      16.72 x 42.0
``fakeram7_2048x39``  x/b bank, 32 data and 7 check bits   4      20.33 x 166.6
====================  ===================================  =====  ===============

Row i is held in bank i mod 4 at word i div 4. A panel slot takes two
256x64 macros and holds up to 1,024 values. The index map holds two
16-bit indices per word, 256 rows for each slot.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clocks below are asynchronous to each other. Their names are used
by the constraints and the sign-off limits.

=========  ==================  ================================  ==========================
Clock      Source port         Period                            Domain
=========  ==================  ================================  ==========================
``clk``    ``clk``             1.111 ns, 10 ns in scan shift     core, memory BIST
``tck``    ``tck`` (``wrck``)  40 ns                             TAP, WIR, WBY
=========  ==================  ================================  ==========================

Setup uncertainty is 35 ps and hold uncertainty 8 ps in every mode, and
hold is met at the fast corner too.

5.2 Resets
----------

``rst_n`` and ``trst_n`` are asynchronous at the pins. ``rst_n`` is
synchronized in the spine and distributed as a pipelined synchronous reset
to the partitions, because the ASAP7 scan flops have no asynchronous
reset. The TAP-domain registers are not scanned and use an asynchronous
reset. Each reset leaves the other domain running, and no port accepts a
transfer while the logic behind it is in reset. The two resets are
compared below, and *Interface*, section 3 gives their exact effect.

==========  =====================  =============================================  ==================================
Reset       Minimum length         Clears                                         Leaves running or unchanged
==========  =====================  =============================================  ==================================
``rst_n``   16 ``clk`` cycles      solve, table pointers, panel slots, crossbar   bank contents, TAP, WIRs
                                   queues, bank pipelines, BIST run and status
``trst_n``  2 ``tck`` periods      TAP state (IDCODE loaded), every WIR to        core and its solve
                                   WS_BYPASS, BIST run request
==========  =====================  =============================================  ==================================

The 16 cycles of ``rst_n`` cover two synchronizer stages, the reset
pipeline to the partitions and one open edge on every gated clock branch.
A gate's functional enable is forced open by the synchronous reset and by
the memory BIST, so that a reset from any start state clears every gated
register.

5.3 Modes
---------

The four sign-off modes are listed below. TCK is defined in every mode.

===========  ==============================================================
Mode         Setting
===========  ==============================================================
``func``     ``clk`` at 900 MHz, ``scan_en`` and ``test_mode`` low
``shift``    ``clk`` at 100 MHz, ``scan_en`` high
``capture``  ``clk`` at 900 MHz, ``test_mode`` high, ``scan_en`` low
``mbist``    BIST engines drive the macros at 900 MHz, TAP access
===========  ==============================================================

5.4 Clock gating and idle
-------------------------

Registers that load only now and then sit behind integrated clock gates
(``ICGx1_ASAP7_75t_L``), and every SRAM macro is enabled only in a cycle
in which it is read or written. The gated branches are listed below. Each
gate's test enable is ``scan_en``.

================================  =====  ==========================================
Branch                            Gates  Open while
================================  =====  ==========================================
panel loader                      1      a half-beat, LOAD, index word or map
                                         read is in the panel buffer
row-index queue entry             8      the entry is written
FMA lanes                         1      a lane holds a valid operation
diagonal block word file          64     the word is written, by a bank response
                                         or a lane result
accumulator pair, per lane        16     a partial sum of the pair is written
accumulate queue place, per lane  16     the place is written
wrapper boundary cells            1      WS_INTEST or WS_EXTEST
bank pipeline (spine)             1      an access is in one of its stages
================================  =====  ==========================================

Gate counts are per partition, except the bank pipeline's, which is one
per bank, so the block holds 4 x 107 + 4 = 432 gates. The synchronous
reset opens every gate, and the memory BIST every gate except the
boundary cells' (section 5.2).

The engine is idle before its first solve and from the cycle in which
the last egress beat of a solve is taken (*Interface*, section 4.2). In
the ``func`` mode, with the BIST run request clear and every WIR in
WS_BYPASS, an idle engine stops every gated branch and every macro. From
the 16th ``clk`` cycle after the end of a core reset and after the last
beat taken on either stream, no gated branch has a rising clock edge and
no macro has ``ce_in`` high, until the next ingress beat is taken.

6 Floorplan and clocking
========================

6.1 Sizes
---------

The area is derived from the macro sizes of section 4, the instance
estimates and an average placed instance of 0.14 um2, which is the
planning figure for ASAP7 7.5-track cells until the first synthesis
replaces it. Each level starts at 54% utilization, counting standard cells
and macros over the core. The derivation is shown below.

==========================  =============  ============  ==============
Quantity                    Partition      Spine         Block
==========================  =============  ============  ==============
instances                   26,000         18,000        122,000
cell area (um2)             3,640          2,520
macro area (um2)            3,160          14,250
core at 54% (um2)           12,593         31,056
outline (um)                115.5 x 109.0  140 x 230     371 x 230
utilization                 54%            52%
==========================  =============  ============  ==============

The block is 2 x 115.5 + 140 = 371 um wide and 2 x 109.0 + 12 = 230 um
tall, an aspect ratio of 1.61. The spine is set by its bank columns, four
20.33 um banks with logic columns on the west, centre and east (140 um),
and by its height, the 166.6 um banks plus 63 um for the ingress decoder,
the dispatcher with its table and the egress streamer. Those figures are
resized from the first synthesis, with the ratio kept near 1.6:1.

6.2 Placement
-------------

The partitions sit in the corners, each turned so that its spine edge and
its centre corner face the spine and the block centre. Their orientations
are listed below.

===========  ==========  ===========
Instance     Corner      Orientation
===========  ==========  ===========
``u_part0``  south-west  R0
``u_part1``  south-east  MY
``u_part2``  north-west  MX
``u_part3``  north-east  R180
===========  ==========  ===========

A plain channel of at most 12 um separates the north and south partitions
on each side, and the west channel brings the test pins to the spine. A
partition's five macros stand in a row along its outer horizontal edge
(75.2 um of macro width), mirrored in pairs so that their pins face a
shared channel. Its functional and test pins are on the spine edge, with
the test pins at the corner nearest the block centre. Its ``clk`` pin
stands between the request and response pins, level with the middle of
the logic above the macro row.

The spine holds the four banks upright in its northern part, bank 0 (R0)
and bank 1 (MY) back to back, then bank 2 (R0) and bank 3 (MY), with the
crossbar and bank pipelines in the logic columns between them. The south
part holds the ingress decoder above the ingress pins, the egress streamer
above the egress pins and the dispatcher between them. The TAP and the
top BIST engine are in the west column at the channel mouth. Both streams
are on the south edge and the test pins on the west edge.

Partitions route M1 to M6. The top routes signals to M7 and keeps M8 and
M9 for power.

6.3 Clock tree
--------------

The insertion delay from the ``clk`` pin to any flop, partitions included,
is at most 600 ps, with skew within 100 ps. The chip's clock spine
balances this block with its neighbors at that figure. The budget is
split as shown below.

==============================================  ========
Segment                                         Delay
==============================================  ========
``clk`` pin to partition pins (spine trunk)     250 ps
partition pin to partition flops                300 ps
margin                                          50 ps
total                                           600 ps
==============================================  ========

The trunk runs up the centre of the spine and is balanced to the four
partitions. The top's own registers and SRAM clock pins are balanced to
the arrival of the partition registers. Clock wires are estimated on M5,
and the tree uses LVT buffers. Inside a partition no clock gate drives
more than 40 registers, since wider gates are copied for each local group
of their registers, and each SRAM has a leaf buffer of its own.

The stream ports are timed against an external clock that arrives 600 ps
after the ``clk`` pin, the point at which the chip balances this block
with the host-interface neighbor. Input delay is 500 ps and output delay
450 ps against that clock. Scan pins have 4 ns in shift, and TAP pins 40%
of the TCK period.

6.4 Power grid
--------------

The top carries an M7, M8 and M9 mesh fed from bumps at a 50 um pitch per
rail, VDD and VSS offset by 25 um. Each bump feeds the M9 straps over its
pad, and the M8 and M9 straps are sized for the partitions' density.
Partitions carry their grid to M6, with M5 straps over the macros and
supply pins on M6.

Static drop must stay within 3% per rail at 1.25 times the sustained-solve
power. Drop is linear in current, so at the workload's own power the limit
is 3% / 1.25 = 2.4%. The two levels add, so it is shared as shown below.
The top takes the larger part, because the path from a bump to the
partition supply pins dominates at about 2 W/mm2.

=========  =====================
Level      Static drop at 1.0x
=========  =====================
top        2.0%
partition  0.4%
total      2.4%
=========  =====================

SRAM power for the analysis is 3 mW per 256x64, 2 mW per 256x32 and 5 mW
per 2048x39.

7 Throughput
============

A partition solves one panel while it loads the next, and a PANELS packet
moves 256 bits a cycle when both of its partitions have a free slot. A
round is four panels, one per partition, carried by two packets. With two
lanes, a partition needs V / 2 cycles for a panel of V values. The
stream, the lanes and the banks each set a bound, and the rate is the
lowest of them. The bounds for three panel shapes are listed below, for
panels of the largest height that fits 1,024 values.

=======================  ===========  ==========  ===========
Quantity                 w 16, h 72   w 4, h 256  w 32, h 48
=======================  ===========  ==========  ===========
values V per panel       1,016        1,014       1,008
index half-beats         7            32          2
value half-beats         254          254         252
beats per packet         262          287         255
stream beats per round   524          574         510
lane cycles per panel    508          507         504
updates per panel        56           252         16
FMAs per cycle, stream   7.76         7.07        7.91
FMAs per cycle, lanes    8.00         8.00        8.00
=======================  ===========  ==========  ===========

The sustained workload (w = 16, h = 72) must reach 7,400 FMAs per 1,000
cycles (*Interface*, section 8). A round of 4,064 FMAs may then take 549
cycles, so the stream must move on 95.4% of cycles and the lanes may idle
for 41 cycles a round. The interleave of two supernodes fills the gaps of
the diagonal recurrence.

The index map takes two indices a cycle, four cycles per index half-beat,
while a half-beat arrives every cycle. A panel of n index half-beats
needs a buffer of ceil(3n / 4) half-beats to keep the stream moving: six
for the sustained workload and 24 for w = 4. With six, a w = 4 pair holds
the stream for about 78 cycles, and the w = 4 rate falls to at least 5.1
FMAs a cycle.

A bank takes one accumulate every two cycles, so a round needs at least
twice the largest number of updates that any one bank receives. With rows
spread evenly over the four banks, w = 4 needs 504 bank cycles of its 574
stream cycles. The crossbar's per-partition slots and per-bank queues
moved 1.75 to 1.80 such updates a cycle in a test of the crossbar and
banks alone, about the stream's own limit of 1.76. Rows that
fall in fewer banks slow the round in proportion, down to 2,016 cycles
when every row of a round is in one bank. The w = 32 panel is bound by its
diagonal recurrence only if the other slot holds no work, because its
last 16 columns leave lane slots free in each 8-cycle column step.

8 Arithmetic and ordering
=========================

Values are IEEE 754 binary32 with the rounding, flushing and NaN rules of
*Interface*, section 5.1. The order of operations is that of section 5.2
and reproduces every bit of the result except where section 7.1 leaves
the order of updates from different supernodes free. The SEC-DED code and
the spread of poison are given in sections 6.1 and 6.2. The stream order
rules, the level barrier, the end of a solve and the stream errors are
given in section 4 and sections 7.3 to 7.5, with the additions of
section 2.3 here.

9 Test architecture
===================

9.1 Scan
--------

Full scan covers every ``clk`` register in 40 chains, with clock gating
controlled by ``scan_en`` on each gate's test enable. Block chains 0 to 7
belong to the spine. Chains 8p + 8 to 8p + 15 belong to partition p and
run straight from the block pins ``scan_in[8p+8+i]`` and
``scan_out[8p+8+i]`` to the partition's ``scan_in[i]`` and
``scan_out[i]``. Chains are ordered by placement. A lockup latch (DLLx1)
ends every partition chain, and one stands wherever a chain passes between
clock-gate branches or clock roots.

No chain may be longer than 105% of the mean of all 40. With P scan cells
in a partition and T in the spine, the longest chain has P / 8 cells and
the mean is (4P + T) / 40, so P / 8 <= 1.05 (4P + T) / 40 gives
T >= 0.762 P. The same rule for the spine chains gives T <= 1.063 P. The
instance estimates put the spine near 0.69 P. The first synthesis found
the opposite, a spine of 2.1 P, almost all of it in the crossbar's
sixteen request queues, so the crossbar was rebuilt around one queue per
bank and the spine's buffers were narrowed, which brought the spine to
1.08 P (7,291 against 6,767 flops, run R05). The crossbar's response
register of each partition (40 flops) was then moved into the partition
as its response input stage (*Interface*, section 9.3). At synthesis
the spine has 7,131 flops and each partition 6,807, so T = 1.048 P, the
spine's chains hold 892 cells against a mean of 859 (103.8%) and the
partitions' 851 (99.1%). No logic is added for balance.

9.2 Wrapper, TAP and BIST
-------------------------

Each partition sits in an IEEE 1500-style wrapper with a 3-bit WIR and a
one-bit WBY on the wrapper serial port, clocked by ``wrck``. A dedicated
boundary cell, a ``clk`` register on the partition's chains, stands on
every functional partition port except clocks, resets and test pins. The
WIR selects functional bypass, inward test of one copy, or outward test of
the spine logic and the partition interconnect (*Interface*, section
10.2). The four wrappers are daisy-chained by the TAP's WIR_SCAN and
WBY_SCAN instructions.

A partition has no ``test_mode`` input. Its test setting comes from its
WIR, as in any IEEE 1500-style wrapper, and ``scan_en`` drives the test
enable of every clock gate, so no partition cell would read it. The
block pin ``test_mode`` is kept for the chip's test controller, which
sets it as in section 5.3, and nothing inside the block reads it.

The TAP follows IEEE 1149.1 with a 4-bit instruction register
(*Interface*, section 10.1). The memory BIST runs March C- at the ``clk``
rate on all 25 macros, with one engine in each partition and one in the
spine, all in parallel. A run is 10 operations per word over the
2048-word banks, about 20,500 cycles. MBIST_CTRL starts it through a
synchronizer, and MBIST_STATUS returns done and one fail bit per macro.
The request passes a two-stage synchronizer and one register in the
spine, and one more register in each partition. None of these has a
reset, so every engine sees the same request and the same core reset, a
partition engine one cycle after the spine's. An engine starts only on a
rising request that it sees outside reset, so a request held through a
core reset starts no run in any engine until the TAP clears and sets it
again (*Interface*, section 10.4).
The five engines' done flags are ANDed into one ``clk`` register in the
spine, and that register alone feeds the TAP's done synchronizer, so no
gate stands in front of a synchronizer. The fail bits are held from
before done rises and are captured only together with the synchronized
done.
A RAW_WRITE packet stores any 39-bit bank word, so SEC-DED correction and
detection can be tested in functional mode. The chains and instructions
are described for test engineers in the test description of the design.

10 Protocol verification
========================

10.1 Models
-----------

The message protocol and the bank pipeline were model-checked with Murphi
(the Rumur checker) before their RTL. ``make model`` runs both outside CI
and fails on an error, a deadlock, a liveness property not proved, a crash
or a run longer than five minutes. The two models are described below.

=====================  =====================================================================
Model                  Scope
=====================  =====================================================================
``solve_protocol.m``   LOAD, START, ``dsp_done``, panel arrival, bank reads, x write-backs,
                       accumulates with poison, host writes, the level barrier, egress and
                       the hold of ``s_axis_tready``, at 2 partitions, 2 banks and 2 levels
``bank_pipeline.m``    one bank cycle by cycle: port phase, acceptance rules, forwarding
                       sources, last-written register, poison and raw words, core reset
=====================  =====================================================================

The message model solves three one-column supernodes, two at level 0 and
one at level 1, over four rows. Two rows are contended: both level-0
supernodes update both, the level-1 supernode owns one and updates the
other, and one panel updates the same row twice. Any row may be sent as an
uncorrectable raw word, and the second descriptor may be invalid, so its
panel is dropped. A message that its receiver does not expect in its
present state is an error. The model checks the properties below.

===================  ===============================================================
Property             Check
===================  ===============================================================
ownership            a slot holds one supernode, the dispatcher and the partition
                     agree on every slot, x is written only by its own supernode
data                 every accepted update is applied exactly once, none after the
                     row is solved, none from a dropped panel, every egress value
                     carries the expected poison
order                updates of one panel to one row in panel order, no read of b
                     before the host write or before the level barrier, no next-solve
                     write before egress
deadlock             no state without a move, and every state can reach the end of
                     the solve
===================  ===============================================================

The pipeline model lets the crossbar offer any request to either of two
words in every cycle, so every arbitration order is covered. Each value is
the write that last set the word plus the set of updates applied since. In
every cycle the model checks that no two operations use the port, that
the operand selected in DC is exactly the word's value at acceptance, and
that a drained bank holds every accepted update once. No stage can stall,
so every accepted accumulate writes its word in cycle 8.

10.2 Results
------------

Both models pass with the design of this specification. Their runs are
listed below, each with two verifier threads.

=====================  ==========  ============  ========
Model                  States      Rules fired   Time
=====================  ==========  ============  ========
``solve_protocol.m``   1,990,144   8,306,864     94 s
``bank_pipeline.m``    1,205,569   9,898,813     34 s
=====================  ==========  ============  ========

The message model found the three rules of section 2.3 and confirmed the
hold of section 7.4 of the interface. Each is kept in the model as a
constant, and setting it false gives the counterexample listed below.

=========================  ======================================================================
Constant                   Counterexample when false
=========================  ======================================================================
``DONE_AFTER_TRANSFER``    ``dsp_done`` pulses in the cycle of the last accumulate's transfer.
                           The crossbar still reads idle, the barrier opens and the last update
                           reaches its bank after egress has read the row.
``PANEL_AFTER_WRITES``     A panel header passes while the RHS word of row f waits at its bank.
                           The partition's read of b(f) is taken first and x(f) is computed from
                           the old word.
``HOLD_UNTIL_EGRESS``      The next solve's first write is taken after the last panel and
                           overwrites x before egress reads it.
=========================  ======================================================================

The slot rule was found with dispatch and done messages that take a cycle
each way. A LOAD chosen while the dispatcher still counted slot 0 busy
named slot 1, the partition had freed slot 0 in between and took the LOAD
there, and the following START found no loaded slot. The model now
delivers both messages in the cycle they are sent.

The bank pipeline as specified in section 3.3 gave no counterexample. To
show that the model can fail, each of the changes below was made in turn
and each gave a counterexample, with the sequence shown (distances from
the first accumulate's acceptance).

====================================================  =================================================
Change                                                Sequence
====================================================  =================================================
accept a read with an accumulate to its word in DC    accumulate w, read w at 3: stale data
no forwarding from WR                                 accumulate w, read w at 5: stale data
no forwarding from last-written                       accumulate w, accumulate w at 6: update lost
no ENC check for phase-1 reads                        accumulate w, read w at 7: port taken twice
write hazard window AR to DC only                     accumulate w, write w at 6: write overwritten
raw write keeps last-written                          raw write w, accumulate w at 1: raw bits used
====================================================  =================================================

10.3 Decisions and limits
-------------------------

The models rest on the decisions below.

* A request is accepted on the request port at the clock edge that ends
  its transfer cycle, and reaches its crossbar queue there.
* The model keeps one queue per partition and bank, so the requests of
  one partition to one bank stay in order. The crossbar as built keeps
  three request slots per partition, which offer the oldest request for
  each bank, and one two-entry queue per bank. It keeps the same order
  per partition and bank, which is the property the model relies on.
* Read responses are taken by the partition in the cycle they arrive and
  carry the slot as tag.
* The message model applies an accumulate at acceptance and keeps the bank
  pipeline only as occupancy, because the pipeline model shows that
  forwarding makes each bank behave that way.
* A raw word is either correctable, which the decoder returns clean, or
  uncorrectable, which is poison. The SEC-DED arithmetic is not modeled.

Both models are cut down to finish within five minutes. The message model
has three supernodes of width one, so it does not cover the interleave of
two wide supernodes in one partition, table wrap beyond two entries,
CONFIG errors or resets. The pipeline model has two words, three
accumulates and two writes per run, which covers every interaction
because no more than two accumulates to one word are in flight at once.
It leaves out the crossbar queues and their arbitration, the response
path, clock gating and the memory BIST.

11 Sign-off
===========

Sign-off has two levels, ``solve_partition`` and ``sptrsv_engine``, each
with its configuration in ``signoff/`` that includes the locked limits of
the level. The partition is signed off where it stands, by the block
testbench with instance ``dut.u_part0``. Both levels close every mode of
section 5.3 at the slow and the fast corner, with extracted parasitics
and 5% OCV. The figures that each level must meet are listed below.

===============================  =====================  ======================
Figure                           ``solve_partition``    ``sptrsv_engine``
===============================  =====================  ======================
cells setting of the limits      52,000                 36,000
cells at synthesis, at most      78,000                 54,000
static IR drop at 1.0x           0.4%                   2.0%
top routing layer                M6                     M7
top supply layer                 M6                     M9
sustained workload (FMA/kcycle)                         7,400 or more
===============================  =====================  ======================

The sustained workload run prints ``FIGURE fma_per_kcycle N``, the FMAs
completed by all partitions per 1,000 cycles over its steady state. The
project's own scripts measure what the sign-off command does not: Vt mix
(SLVT at most 32% of instances), utilization, chain balance, insertion
delay and skew, flat timing across the hierarchy, the scan shift through
every chain and the four-state run with no unknown control output after
reset.
