.. ======================================================================
.. interface.rst
.. Ports, packets and register behaviour of sptrsv_engine
.. ======================================================================

==========================================
Sparse Triangular-Solve Engine: Interface
==========================================

1 Block
=======

``sptrsv_engine`` solves a unit-triangular sparse system in FP32 from a
256-bit AXI4-Stream of packets and returns the solution on a second
256-bit AXI4-Stream. The host sends a configuration packet, the
right-hand side, the supernode descriptors and the panels. Egress of x
starts by itself once every supernode of the solve is finished. This
document gives what is seen at the ports, fully enough to build a
testbench from it. Units and sizes are in the specification.

2 Block ports
=============

Every port is synchronous to ``clk`` except the TAP pins, which are
synchronous to ``tck``, and the two resets, which are asynchronous at the
pins. The block's ports are listed below.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Function
=====================  ====  =====  ==========================================
``clk``                in    1      core clock, 900 MHz (100 MHz in scan shift)
``rst_n``              in    1      core reset, active low, asynchronous
``s_axis_tdata``       in    256    ingress data
``s_axis_tvalid``      in    1      ingress valid
``s_axis_tready``      out   1      ingress ready
``s_axis_tlast``       in    1      last beat of a packet
``m_axis_tdata``       out   256    egress data, eight FP32 values
``m_axis_tvalid``      out   1      egress valid
``m_axis_tready``      in    1      egress ready
``m_axis_tlast``       out   1      last beat of the solution
``m_axis_tuser``       out   8      one error flag per value
``tck``                in    1      test clock, 25 MHz
``trst_n``             in    1      TAP reset, active low, asynchronous
``tms``                in    1      TAP mode select
``tdi``                in    1      TAP data in
``tdo``                out   1      TAP data out, changes on the falling edge
``scan_in``            in    40     scan chain inputs
``scan_out``           out   40     scan chain outputs
``scan_en``            in    1      scan shift enable, low in functional use
``test_mode``          in    1      test mode, low in functional use, not read
=====================  ====  =====  ==========================================

Both streams follow AXI4-Stream: a beat is transferred in a cycle in which
valid and ready are both high. Once valid is high it stays high, with the
data held, until the beat is taken. ``s_axis_tkeep`` and ``tstrb`` are
not used: every beat is whole.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` and ``tck`` are asynchronous to each other. The TAP, the wrapper
instruction registers and the wrapper bypass registers run on ``tck``.
Everything else runs on ``clk``.

3.2 Core reset
--------------

``rst_n`` is synchronized inside the block and then applied as a
synchronous reset. It must be held low for at least 16 ``clk`` cycles.
This covers the two synchronizer stages, the reset pipeline to the
partitions and one enabled edge on every gated clock branch. Reset takes
effect within 8 ``clk`` cycles of the falling edge of ``rst_n`` and ends
at most 8 cycles after its rising edge.

While the core is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are
low. After reset the engine is idle and waits for a configuration packet.
A core reset clears the solve in progress, the descriptor table pointers,
every panel slot, the crossbar queues and the bank pipelines. It leaves
the bank contents as they were, and leaves the TAP and the wrapper
instruction registers running. A core reset also ends a memory BIST run
and leaves the run request as it was (section 10.4).

The first beat after reset may be offered in any cycle, including the
first cycle in which ``s_axis_tready`` is high.

3.3 TAP reset
-------------

``trst_n`` resets the TAP controller to Test-Logic-Reset, loads IDCODE,
resets every partition's WIR to functional bypass and clears the BIST run
request. It must be held low for at least 2 ``tck`` periods. The core
keeps running. A BIST run in progress ends as the request is cleared,
with the times of section 10.3, and its status reads as not done.

4 Ingress packets
=================

4.1 Framing
-----------

A packet is one header beat followed by payload beats. ``s_axis_tlast``
marks its last beat. The header's bits [3:0] give the packet type. Fields
are unsigned and little-endian in the beat. Bits that the tables do not
name are ignored.

=====  ===========  ===========================================
Type   Name         Payload
=====  ===========  ===========================================
1      CONFIG       none
2      RAW_WRITE    none
3      DESCRIPTORS  four descriptors per beat
4      RHS          eight FP32 values per beat
5      PANELS       two panels, one in each 128-bit half
=====  ===========  ===========================================

A packet of any other type is discarded up to its ``tlast``
(section 7.5).

4.2 CONFIG
----------

A configuration packet starts a solve. It is accepted only while the
engine is idle, that is before any solve or after the last egress beat of
the previous one. Its fields are listed below.

============  =========  ===================================================
Field         Bits       Meaning
============  =========  ===================================================
type          [3:0]      1
n             [17:4]     number of unknowns, 1 to 8192
supernodes    [33:18]    number of supernodes in the solve, 0 to 65535
============  =========  ===================================================

A CONFIG packet that arrives while a solve is in progress is a stream
error and is discarded. It does not start a new solve.

4.3 RAW_WRITE
-------------

A raw write stores a 39-bit bank word unchanged, with no encoding, so that
the SEC-DED correction and detection can be exercised. It may be sent at
any time outside the hold of section 7.4.

============  =========  ===================================================
Field         Bits       Meaning
============  =========  ===================================================
type          [3:0]      2
row           [16:4]     row, 0 to 8191
word          [55:17]    bank word: data [31:0], check bits [38:32]
============  =========  ===================================================

4.4 DESCRIPTORS
---------------

The header gives the number of descriptors, and each payload beat carries
four of them, descriptor j of the packet in bits [64(j mod 4)+63 :
64(j mod 4)] of payload beat j div 4. Descriptors of one solve are
numbered 0, 1, 2 and so on in the order in which they arrive, over all
DESCRIPTORS packets of the solve. That number is the supernode's ID.

============  =========  ===================================================
Field         Bits       Meaning
============  =========  ===================================================
type          [3:0]      3
count         [12:4]     descriptors in the packet, 1 to 256
============  =========  ===================================================

A descriptor has the fields below.

============  =========  ===================================================
Field         Bits       Meaning
============  =========  ===================================================
first         [12:0]     first column (and row) of the supernode
width         [18:13]    w, number of columns, 1 to 32
height        [27:19]    h, number of rows with the diagonal block, w to 256
level         [43:28]    elimination-tree level
(reserved)    [63:44]    zero
============  =========  ===================================================

The panel holds V = w h - w (w + 1) / 2 values, at most 1,024. A
descriptor with w = 0 or above 32, h below w or above 256, V above 1,024,
or first + w above n is a stream error and is dropped.

The descriptor table has 256 entries. An entry is taken when the
descriptor is accepted and freed when the header of its panel is
accepted. A descriptor whose ID is 256 or more above the ID of the next
panel still to come is a table overflow: it is dropped and reported as a
stream error, and the engine does not wait for room.

4.5 RHS
-------

A right-hand-side packet writes b for a run of rows, eight rows per
payload beat. Value m of payload beat j is written to row first + 8j + m,
as a clean (encoded) bank word.

============  =========  ===================================================
Field         Bits       Meaning
============  =========  ===================================================
type          [3:0]      4
first         [16:4]     first row, a multiple of 8 (bits [6:4] are ignored)
============  =========  ===================================================

Value m of a payload beat is in bits [32m+31 : 32m]. Rows past 8191 are
not written.

4.6 PANELS
----------

A panel packet carries the panels of two supernodes, one in each 128-bit
half of every beat, or of one supernode in the low half. Only the last
panel of a level should travel alone, because a single panel uses half
of the stream.

============  =========  ===================================================
Field         Bits       Meaning
============  =========  ===================================================
type          [3:0]      5
id0           [19:4]     ID of the panel in the low half
id1           [35:20]    ID of the panel in the high half
pair          [36]       1 if the high half carries panel id1
============  =========  ===================================================

Each half of the payload carries its panel as follows.

1. Index half-beats, ceil((h - w) / 8) of them. Index m of a half-beat is
   in bits [16m+15 : 16m] of the half. Index r (counted over the panel)
   is the row of panel row w + r. Rows may be in any order and need not
   be distinct. They must lie outside the supernode's own columns.
2. Value half-beats, ceil(V / 4) of them. Value m of a half-beat is in
   bits [32m+31 : 32m] of the half. Values run column by column, k = 0
   to w - 1, and within column k over panel rows i = k + 1 to h - 1. So
   the diagonal block's strictly lower part of a column comes first and
   the column's off-diagonal rows follow. The unit diagonal and the upper
   triangle are not sent.

The packet has as many payload beats as its longer half needs. The
shorter half is padded, and the padding is ignored. ``tlast`` must mark
the last payload beat. If it comes early, the missing values and indices
are taken as zero and the packet is a stream error. If it comes late, the
extra beats are discarded and the packet is a stream error.

Panels and descriptors come in the same order, and the levels of the
panels never decrease in the stream (the low half counts as ahead of the
high half). A panel whose level is below that of the previous panel
that was not dropped, and a panel whose descriptor was dropped, are
dropped: they are counted as finished supernodes and reported as stream
errors.

5 Arithmetic
============

5.1 Format
----------

Values are IEEE 754 binary32. Every operation rounds to nearest, ties to
even, and flushes subnormals. A subnormal input is taken as a zero of its
sign. A result whose magnitude, rounded to 24 significant bits with an
unbounded exponent range, is below 2^-126 is returned as a zero of the
result's sign. An overflow gives an infinity.
An invalid operation (infinity minus infinity, zero times infinity) and
any NaN input give the quiet NaN 0x7FC00000. The sign of an exact zero
sum is positive, unless both addends are negative zeros.

The engine uses two operations. fma(a, b, c) = c - a b with a single
rounding. add(b, d) = b + d.

5.2 Order of operations
-----------------------

A supernode with first column f, width w and height h is solved as
below. T(i, k) is the panel value of panel row i and column k, row(i) is
f + i for i below w and the panel's index i - w otherwise, and b(j) is
the bank value of row j.

1. For i = 0 to w - 1, y(i) = b(f + i), read after the level barrier.
2. For k = 0 to w - 1: x(k) = y(k), and for i = k + 1 to w - 1,
   y(i) = fma(T(i, k), x(k), y(i)).
3. x(k) is written to row f + k.
4. For each panel row i from w to h - 1: d(i) = +0, then for k = 0 to
   w - 1, d(i) = fma(T(i, k), x(k), d(i)).
5. For each such row, the bank applies b(row(i)) = add(b(row(i)), d(i)).

Every step is exact as written: an implementation that reproduces this
order reproduces every bit of the result, with the one exception of
section 7.1.

6 Bank words
============

6.1 Code
--------

Row r is held in bank r mod 4 at word r div 4. A bank word has the FP32
value in bits [31:0] and seven check bits in bits [38:32], a Hsiao
SEC-DED code. Data bit i has the column H(i), the i-th 7-bit value of
weight three in increasing order (0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15 and
so on, up to 0x62 for bit 31). Check bit j is the exclusive OR of every
data bit i whose column has bit j set.

On a read the syndrome is the stored check bits XOR the check bits of the
stored data. A zero syndrome is clean. A syndrome equal to some H(i)
flips data bit i, and a syndrome of weight one is an error in a check
bit. Both are corrected and count as clean. Any other syndrome is
uncorrectable.

6.2 Poison
----------

A value that rests on an uncorrectable word is poisoned. The bank writes
a poisoned value as its data with correct check bits, and check bits 0
and 1 inverted, so that it reads back as uncorrectable. Poison spreads as
follows.

* An accumulate that reads an uncorrectable word, or carries
  ``req_err``, writes a poisoned result.
* A read of b(f + i) that returns ``rsp_err`` poisons y(i).
* In step 2 each fma ORs the poison of x(k) into y(i), so every diagonal
  value computed from a poisoned x is poisoned too.
* In step 4 d(i) is poisoned if any x(k) is, and the accumulate carries
  ``req_err``.
* The write-back of a poisoned x(k) carries ``req_err`` and stores a
  poisoned word.

Egress sets the ``m_axis_tuser`` bit of every value whose word is
uncorrectable, poisoned words included. Such a value carries its stored
data bits [31:0], uncorrected. A single-bit error is corrected on every
read, and an accumulate writes the corrected, re-encoded sum.

7 Ordering and contention
=========================

7.1 Several updates to one row
------------------------------

Updates from different supernodes of one level to the same row may be
applied in any order. Because FP32 addition is not associative, such a
row, and every value computed from it, may differ from the order of
section 5.2 in the last bits. Updates from one supernode to one row are
applied in panel order. Every update is applied exactly once.

7.2 One bank
------------

A bank serves accumulates, b reads, x write-backs, right-hand-side
writes, raw writes and egress reads. Their outcome does not depend on the
order in which the bank takes them, with the exceptions below.

* A right-hand-side or raw write and an accumulate of the same row:
  the result depends on which is taken first. The host must send b
  before any panel whose supernode updates that row.
* Two ingress writes of one row are applied in stream order.

7.3 Level barrier
-----------------

No supernode of level L + 1 reads b until every request of every
supernode of level L has been accepted and written by the banks. Panels
of level L + 1 may be loaded during the barrier. Supernodes of one level
are solved in any order and on any partition.

7.4 End of solve and egress
---------------------------

A solve is finished when every supernode has been solved or dropped and
the banks have written every request. Egress then sends ceil(n / 8)
beats. Beat j carries x(8j) to x(8j + 7), value m in bits [32m+31 : 32m]
and its error flag in ``m_axis_tuser[m]``. Values past n are zero, with a
clear flag unless the solve had a stream error (section 7.5).
``m_axis_tlast`` marks the last beat.

After the ``tlast`` of the packet that carries the last panel that the
configuration announced, ``s_axis_tready`` stays low until the last
egress beat has been taken. The next solve's packets therefore never
reach the banks before the previous solve's x has left. After a CONFIG
with no supernodes, at most one further beat is taken, and it takes
effect only after the last egress beat.

7.5 Stream errors
-----------------

A solve in which any stream error occurred still finishes, and egress
then sets every ``m_axis_tuser`` bit of every beat. The stream errors are
an unknown packet type, a CONFIG packet during a solve, an invalid
descriptor, a table overflow, a decreasing level, a panel of a dropped
descriptor, and a panel packet whose ``tlast`` is misplaced. A packet of
an unknown type while the engine is idle flags no solve.

8 Throughput
============

Each partition solves one panel while it loads the next. A panel packet
moves 256 bits a cycle when both of its partitions have a free slot. The
sustained rate for panels of w = 16 and h = 72 is at least 7,400 FMAs
per 1,000 cycles over the four partitions.

9 Solve partition ports
=======================

``solve_partition`` is hardened and used four times. Its ports are
listed below by interface.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Function
=====================  ====  =====  ==========================================
``clk``                in    1      core clock
``rst_n``              in    1      synchronous reset, active low
``pnl_valid``          in    1      panel half-beat valid
``pnl_ready``          out   1      panel half-beat ready
``pnl_data``           in    128    panel half-beat
``pnl_last``           in    1      last half-beat of the panel
``pnl_kind``           in    2      1 index half-beat, 2 value half-beat
``dsp_valid``          in    1      dispatch message valid
``dsp_ready``          out   1      dispatch message ready
``dsp_desc``           in    30     dispatch message
``dsp_done``           out   1      one-cycle pulse: a slot is finished
``dsp_done_slot``      out   1      the slot that finished
``req_valid``          out   1      bank request valid
``req_ready``          in    1      bank request ready
``req_op``             out   2      0 read b, 1 write x, 2 accumulate
``req_row``            out   13     row
``req_data``           out   32     x, or the update d
``req_tag``            out   6      read tag, returned with the data
``req_err``            out   1      the value is poisoned
``rsp_valid``          in    1      read data valid, never refused
``rsp_data``           in    32     b, corrected
``rsp_tag``            in    6      the read's tag
``rsp_err``            in    1      the word was uncorrectable
``scan_in``            in    8      scan chain inputs
``scan_out``           out   8      scan chain outputs
``scan_en``            in    1      scan shift enable
``wrck``               in    1      wrapper clock (the TAP's ``tck``)
``wrstn``              in    1      wrapper reset, active low
``wsi``                in    1      wrapper serial input
``wso``                out   1      wrapper serial output
``selectwir``          in    1      selects the WIR, else the WBY
``shiftwr``            in    1      shift the selected register
``capturewr``          in    1      capture into the selected register
``updatewr``           in    1      update the WIR
``mbist_start``        in    1      level: run the memory BIST
``mbist_done``         out   1      BIST finished
``mbist_fail``         out   5      failing macros
=====================  ====  =====  ==========================================

9.1 Dispatch messages
---------------------

A partition has two panel slots. The dispatcher sends two kinds of
message on ``dsp_desc``, selected by bits [29:28].

=======  ==========  =======================================================
[29:28]  Message     Meaning
=======  ==========  =======================================================
01       LOAD        bits [27:0] are the first, width and height fields of
                     a descriptor, in their places of section 4.4; it goes
                     to the lower-numbered free slot, whose panel follows
                     on the panel port
10       START       bit [0] names a loaded or loading slot that may be
                     solved, and bits [27:1] are zero; the partition starts
                     when its panel is in
=======  ==========  =======================================================

The partition reads every bit of ``dsp_desc``. The level of a descriptor
stays in the dispatcher, which alone needs it for the level barrier.

The dispatcher sends LOAD only to a partition with a free slot, and
START only for a slot whose LOAD it has sent. A partition takes both at
once whenever they are valid. ``dsp_done`` pulses for one cycle, with the
slot in ``dsp_done_slot``, when every request of that slot's supernode
has been accepted on the request port. The slot counts as free from the
cycle of that pulse. A LOAD goes to the lower-numbered slot that is free
in the cycle after the LOAD is transferred, so a LOAD transferred in the
cycle of a ``dsp_done``, or in the cycle before it, can take the slot
that the pulse frees. A LOAD while both slots are busy, and a START for
a free slot, are protocol errors that the partition ignores.

9.2 Panel port
--------------

The half-beats of a slot's panel follow its LOAD in stream order: the
index half-beats (``pnl_kind`` = 1) and then the value half-beats
(``pnl_kind`` = 2), with ``pnl_last`` on the last one. Padding is not
sent. A partition may hold ``pnl_ready`` low while its index map is busy.

9.3 Bank requests and responses
-------------------------------

A request is transferred when ``req_valid`` and ``req_ready`` are both
high. A read (``req_op`` = 0) returns ``rsp_valid`` with the same tag
some cycles later. The partition tags a read with its slot in bit 5 and
the column in bits [4:0], and never has two reads with one tag
outstanding. Responses are never refused.

The response ports have no register in the spine. The spine drives
``rsp_valid``, ``rsp_data``, ``rsp_tag`` and ``rsp_err`` from the bank's
response register through the crossbar's select, and the partition
registers all four at its pins, behind its boundary cells. The cycles
of a read are listed below, counted from the cycle in which its bank
accepts it (cycle 0 of the bank pipeline in the specification).

=====  ==============================================================
Cycle  Read response
=====  ==============================================================
4      in the bank's response register, and on the partition's pins
5      in the partition's response input register
6      in the update unit's response register, where it is used
=====  ==============================================================

The partition's input register stands in place of a spine register,
so the response reaches the pins one cycle earlier than a registered
spine output would, and the update unit takes it in cycle 6 with the
same read latency. A response is on the pins for exactly one cycle
and the partition must take it in that cycle. A write (1) stores x with
correct check bits, or a poisoned word if ``req_err`` is set. An
accumulate (2) applies the update of section 5.2 step 5.

10 Test access
==============

10.1 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0001. Its instructions are listed below.

============  ======  =========  ================================================
Instruction   Code    DR bits    Data register
============  ======  =========  ================================================
IDCODE        0b0001  32         device identification, 0x05701001; the reset
                                 instruction
WIR_SCAN      0b0010  3 per      the four partitions' WIRs in series, partition 0
                      partition  nearest TDI and partition 3 nearest TDO
WBY_SCAN      0b0011  1 per      the four partitions' WBYs in series, in the same
                      partition  order
MBIST_CTRL    0b0100  1          run request; Capture-DR loads it, Update-DR sets
                                 it with 1 and clears it with 0
MBIST_STATUS  0b0101  26         bit 0 done, bits [25:1] the failing macros
BYPASS        0b1111  1          bypass; every unlisted code too
============  ======  =========  ================================================

The MBIST_STATUS fail bits are in the order below: bit 1 + 5p + m is
macro m of partition p, with m = 0 to 3 the panel memories and m = 4 the
index map. Bits 21 to 24 are banks 0 to 3 and bit 25 is the descriptor
table. Done is set when every engine has finished, and stays set, with
the fail bits, until the run request is cleared or a core reset ends
the run.

10.2 Partition wrapper
----------------------

Each partition's WIR is 3 bits, loaded on ``updatewr`` from its shift
stage. ``wrstn`` sets WS_BYPASS.

===========  ======  ============================================================
Instruction  Code    Effect
===========  ======  ============================================================
WS_BYPASS    0b000   functional: boundary cells are transparent
WS_INTEST    0b001   inward test: core inputs come from the input boundary cells
WS_EXTEST    0b010   outward test: partition outputs come from the output
                     boundary cells, and input cells capture the interconnect
===========  ======  ============================================================

Other codes act as WS_BYPASS. The boundary cells are ``clk`` registers on
the partition's scan chains. The scan chains are described in the test
description of the design.

10.3 Memory BIST
----------------

Each engine runs March C- over its macros at the ``clk`` rate: up
(w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
with all-zero and all-one words. A run takes about 20,500 ``clk``
cycles, set by the 2048-word banks. While it runs, functional traffic
must be idle. The banks' and the panel memories' contents are lost.

Every engine starts a run when the run request rises, that is at an
Update-DR of MBIST_CTRL with 1 while the request is 0. An Update-DR with
1 while the request is already set starts nothing. Clearing the request
ends a run, or clears done and the fail bits once it has finished. The run request enters the ``clk`` domain
through a two-stage synchronizer. The done flags of the five engines are combined in one
``clk`` register, which reaches MBIST_STATUS through a two-stage
synchronizer on ``tck``. The fail bits are taken into MBIST_STATUS only
together with that synchronized done, so they read 0 whenever done reads
0. While the run request is set, ``s_axis_tready`` is low.

The times that a testbench needs are listed below, with ``clk`` at
900 MHz. They count from the rising ``tck`` edge that ends Update-DR of
MBIST_CTRL, or for ``trst_n`` from its falling edge.

================================  ===============  ===============================
Event                             From             Time
================================  ===============  ===============================
``s_axis_tready`` low             request set      at most 5 ``clk`` cycles
done register set                 request set      20,489 to 20,490 ``clk`` cycles
engines idle, macros released     request cleared  at most 5 ``clk`` cycles
``s_axis_tready`` no longer held  request cleared  at most 5 ``clk`` cycles
done register clear               request cleared  at most 7 ``clk`` cycles
================================  ===============  ===============================

A Capture-DR of MBIST_STATUS shows a change of the done register when
its rising ``tck`` edge comes at least 3 ``tck`` periods after the
change. An earlier Capture-DR may still show the previous done, and
after a clear its fail bits may already read 0.

10.4 Core reset during a BIST run
---------------------------------

A core reset ends a run in all five engines, the spine's and the four
partitions', within the 8 ``clk`` cycles in which the reset takes effect
(section 3.2). The engines go idle, release the macros and clear their
done and fail bits. The run request is held in the TAP, which the core
reset does not touch. An engine leaves reset waiting for a rising
request, so with the request still set every engine stays idle after the
reset, and none restarts on its own. The minimum length of section 3.2
is enough for this. The TAP may be accessed during the reset and in any
``tck`` cycle after it.

The state after a core reset of at least the minimum length, with the
request set before ``rst_n`` fell, is listed below.

=====================  ================================================================
Register or port       Value
=====================  ================================================================
MBIST_CTRL, captured   1, until the TAP clears the request
MBIST_STATUS, done     0 in every Capture-DR whose rising ``tck`` edge comes at least
                       8 ``clk`` cycles and then 3 ``tck`` periods after ``rst_n``
                       falls; 0 in every Capture-DR if ``rst_n`` fell more than 8
                       ``clk`` cycles before the done register would have been set
MBIST_STATUS, fail     0 whenever done reads 0
``s_axis_tready``      low until the request is cleared, with the times of section 10.3
=====================  ================================================================

A new run after the reset is made as below.

1. Clear the request with an Update-DR of MBIST_CTRL with 0. It may come
   at any time, also while ``rst_n`` is low. ``trst_n`` and
   Test-Logic-Reset clear the request too.
2. Set the request with an Update-DR of MBIST_CTRL with 1. The ``tck``
   edge that ends this Update-DR must come at least 8 ``clk`` cycles
   after the rising edge of ``rst_n``.
3. Read MBIST_STATUS until done is set. The times of section 10.3 count
   from step 2, and the fail bits are those of the new run.

A request set while ``rst_n`` is low, or less than 8 ``clk`` cycles
after it rises, may be taken as already set when the engines leave
reset. All five engines then stay idle, and steps 1 and 2 must be
repeated. Every engine sees the request and the reset through the same
synchronizers, so the five engines never differ in whether they run.
