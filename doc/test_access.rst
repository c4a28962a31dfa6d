.. ======================================================================
.. test_access.rst
.. Scan chains, wrappers, TAP and memory BIST for test
.. ======================================================================

===========================================
Sparse Triangular-Solve Engine: Test Access
===========================================

1 Test structures
=================

``sptrsv_engine`` is tested through full scan of its ``clk`` registers in
40 chains, an IEEE 1500-style wrapper around each of its four
``solve_partition`` copies (``u_part0`` to ``u_part3``), and a memory
BIST of all 25 SRAM macros. The BIST and the wrapper instruction
registers are reached through an IEEE 1149.1 TAP that the chip
daisy-chains with its other TAPs. The test pins are listed below.

===============  ====  =====  ======  ==============================================
Pin              Dir   Width  Clock   Function
===============  ====  =====  ======  ==============================================
``scan_in``      in    40     clk     chain inputs, bit n feeds block chain n
``scan_out``     out   40     clk     chain outputs, bit n ends block chain n
``scan_en``      in    1      clk     shift enable and test enable of every clock gate
``test_mode``    in    1      clk     test mode, not read inside the block
``tck``          in    1      tck     TAP clock, at most 25 MHz
``trst_n``       in    1      async   TAP reset, active low
``tms``          in    1      tck     TAP mode select
``tdi``          in    1      tck     TAP data in
``tdo``          out   1      tck     TAP data out, changes on the falling edge
===============  ====  =====  ======  ==============================================

The test pins are on the west edge, within the 12 um where the channel
between the two west partitions meets the edge. Their order along that
span is chosen by the pin placer and is given by the block's abstract
view.

In the final netlists ``test_mode`` is buffered at the top
(``wire1386``) to the ``test_mode`` pin of each partition copy, and the
partition netlist leaves that pin unconnected. It therefore has no
effect in the present netlists, and it is held as listed below only
because the timing modes assume those values. A later RTL revision may
give it a load.

1.1 Pin settings by mode
------------------------

The pin settings of each mode are listed below. ``rst_n`` is synchronized
inside and takes effect only while ``clk`` runs.

=============  ==================  ===============  ==========  ==========  ===========  =============
Mode           ``clk``             ``tck``          ``rst_n``   ``trst_n``  ``scan_en``  ``test_mode``
=============  ==================  ===============  ==========  ==========  ===========  =============
functional     900 MHz             any              high        low         low          low
scan shift     100 MHz             stopped          constant    high        high         high
scan capture   900 MHz pulses      stopped          constant    high        low          high
memory BIST    900 MHz             up to 25 MHz     high        high        low          low
TAP access     running or stopped  up to 25 MHz     any         high        low          low
=============  ==================  ===============  ==========  ==========  ===========  =============

In functional use ``trst_n`` may be held low or the TAP left in
Test-Logic-Reset, which both keep the wrappers in WS_BYPASS and the BIST
request clear. In scan, ``trst_n`` may be held low when all wrappers are
to stay in WS_BYPASS. Otherwise it must stay high, because it resets the
WIRs that select a wrapper mode (section 3.3).

2 Scan chains
=============

2.1 Assignment
--------------

Each level has eight chains. The spine owns block chains 0 to 7, and
chain i of partition p is block chain 8p + 8 + i. The assignment is
listed below.

============  =======================================  ===========
Block chains  Pins                                     Owner
============  =======================================  ===========
0 to 7        ``scan_in[7:0]``, ``scan_out[7:0]``      spine
8 to 15       ``scan_in[15:8]``, ``scan_out[15:8]``    ``u_part0``
16 to 23      ``scan_in[23:16]``, ``scan_out[23:16]``  ``u_part1``
24 to 31      ``scan_in[31:24]``, ``scan_out[31:24]``  ``u_part2``
32 to 39      ``scan_in[39:32]``, ``scan_out[39:32]``  ``u_part3``
============  =======================================  ===========

A partition chain is wired straight from block pin ``scan_in[8p+8+i]`` to
the partition's ``scan_in[i]``, and from its ``scan_out[i]`` to block pin
``scan_out[8p+8+i]``, with no spine register on the way. The four copies
are one hardened netlist, so their chains are identical.

2.2 Order
---------

The chains of a level are stitched after placement. The level's scan
cells are split by height into a south and a north band, and each band
into four columns from west to east, all with equal cell counts. Chains 0
to 3 take the south band and chains 4 to 7 the north band, each from west
to east. For a partition chain these are the partition's own
coordinates, and the block places ``u_part1`` as MY, ``u_part2`` as MX
and ``u_part3`` as R180.

Inside its region a chain walks the cells of one clock branch as a
serpentine, then moves to the next branch in the order of their mean
position, so that it changes branch as few times as possible. The two
registers of a synchronizer follow each other in the chain, because
another load on the first stage would break the synchronizer. A chain
can therefore be one cell longer or shorter than its share.

2.3 Scan cells
--------------

Every ``clk`` register is an ASAP7 ``SDFHx1`` scan flop, 6,807 in each
partition and 7,130 in the spine, with its shift enable ``SE`` driven from
``scan_en`` through buffers only. The cell
has an inverting output ``QN`` only, and each cell's ``SI`` is connected
to ``QN`` of the cell ahead, so each cell inverts the bit that it
shifts. A bit applied to ``scan_in`` of a chain of L cells shows on
``scan_out`` after L shift cycles, inverted when L is odd. The chain
table of section 2.6 gives this as the shift-out polarity of each chain.

2.4 Clock edges and lockup latches
----------------------------------

Every scan cell shifts on the rising edge of ``clk``. No scan cell in the
final netlists is clocked through an odd number of inverters. Along a
chain the cells are grouped by clock branch, a branch being the cells
behind one clock gate or those on the ungated tree (``clk``). The
clock-tree stage copies a gate of more than 40 registers, one copy near
each group of them, with the same cell, enable, test enable and clock.
The copies of a gate form one branch, named by the uncopied gate, and
need no lockup latch between them. The branch of every cell, in shift
order, is given by the listing of section 2.7.

A lockup latch is a ``DLLx1_ASAP7_75t_L``, transparent while its clock
is low, and is clocked by the branch of the scan cell ahead of it. It
stands in two places.

* At every change of branch between two neighboring cells. The cell
  behind may be clocked after the cell ahead has changed. The latch
  passes the new bit only on the falling edge, so the cell behind still
  captures the bit of the previous cycle.
* After the last cell of every partition chain, before ``scan_out``.
  Hold in shift is tightest where a chain leaves a partition at the fast
  corner, because the capturing register is outside the partition. The
  latch moves the change of ``scan_out`` to the falling edge, half a
  cycle after the launching edge.

In one shift cycle the order is therefore: every scan cell captures on
the rising edge, every lockup latch passes its bit on the following
falling edge, and the cell behind a latch takes that bit on the next
rising edge. A latch adds no scan cell, so a chain shifts as many cycles
as it has cells. The spine's chains end on their pins without a latch.
In the final netlists every change of branch has its latch, and every
latch has the branch of the cell ahead (``make chain-list`` checks both).
The position and branch of each latch are listed in section 8.

2.5 Partition scan outputs
--------------------------

A partition's ``scan_out[i]`` is its end latch ANDed with ``scan_en``
(``AND2x2_ASAP7_75t_L``), so it is low whenever ``scan_en`` is low. The
long scan wires through the spine then do not toggle in functional use,
and the latch's half-cycle path exists only in shift, where the 10 ns
period times it. At the block pins, ``scan_out[39:8]`` therefore read 0
outside shift, while ``scan_out[7:0]`` follow the last cell of each spine
chain at all times. After a capture, the first bit of an unload appears
on ``scan_out[39:8]`` only once ``scan_en`` is high again.

2.6 Chain table
---------------

The tables below and the latch list of section 8 are generated by
``make chain-list`` from the final netlists of run R18 (partition) and
run R19 (top), both from RTL 2941335. The target is that no chain be
longer than 105% of the mean of all 40. The longest, spine chains 0 and
4 of 892 cells, are 103.8% of the mean of 859.0 cells.

.. include:: generated/scan_chains.rst

2.7 Cell listing
----------------

``make chain-list`` traces each of the 40 chains from ``scan_out`` back
to ``scan_in`` through the top netlist and, for chains 8 to 39, through
the partition netlist of its copy, and writes the cells in shift order to
``build/scan/chain_list.txt``. Each line holds the position counted from
``scan_in``, the kind (``flop``, ``latch`` or the end ``gate``), the
polarity of the bit at that point against ``scan_in``, the clock net,
the clock branch and the instance name. Buffers on the scan path are
counted but not listed. The listing is not kept in the repository and is
rebuilt from the netlists. The run fails if a chain does not reach its
``scan_in``, if a scan flop is on no chain or on two, if a branch changes
without a lockup latch, if a latch is not on the branch of the cell ahead,
or if the lengths and latch positions differ from the chain reports of
the scan stitch.

2.8 Registers outside the chains
--------------------------------

Only ``clk`` registers are scanned. The storage that is not on a chain is
listed below.

=================================================  ==========  ===========  ==============
Storage                                            Instance    Clock        Reset
=================================================  ==========  ===========  ==============
TAP state (one-hot), instruction and data          ``u_tap``   ``tck``      ``trst_n``,
registers, run request, wrapper reset, ``tdo``                              asynchronous
register
two-stage synchronizer of BIST done                ``u_tap``   ``tck``      none
WIR shift and update stages, decoded INTEST and    wrapper of  ``wrck``     ``wrstn``,
EXTEST flags, WBY                                  each copy   (``tck``)    asynchronous
enable latch inside every ``ICGx1`` clock gate     both        ``clk``      none
25 SRAM macros                                     both        ``clk``      none
=================================================  ==========  ===========  ==============

In the final netlists the TAP holds 59 ``DFFASRHQNx1`` cells and the
synchronizer 2 ``DFFHQNx1`` cells, each wrapper 9 ``DFFASRHQNx1`` cells,
and there are 107 clock gates in each partition and 4 at the top (one in
each bank).

The macros have no scan bypass, so a register that captures read data
from a macro holds an unknown value for pattern generation unless it has
a model of the macro. The memory BIST of section 6 covers the macros.

3 Scan operation
================

3.1 Settings
------------

Shift and capture use the pin settings below. ``test_mode`` reaches no
cell of the block, and the partitions have no such input. It is held as
listed because the timing modes of the block assume those values.

=========  ====================  ===========  =============
Phase      ``clk``               ``scan_en``  ``test_mode``
=========  ====================  ===========  =============
shift      100 MHz (10 ns)       high         high
capture    900 MHz (1.111 ns)    low          high
=========  ====================  ===========  =============

3.2 Shift
---------

All 40 chains shift together on ``clk`` at 100 MHz, with the pins set as
in section 1.1. A load, overlapped with the
unload of the previous pattern, takes as many shift cycles as the longest
chain has cells. While ``scan_en`` is high all clock gates are open,
because ``scan_en`` drives their test enable. The external
timing of the scan pins in shift is given below. Times are counted from
a rising edge of ``clk`` at the block's mean clock arrival, as for the
stream ports.

=====================  ============================================================
Pins                   Requirement
=====================  ============================================================
``scan_in``,           may change from a rising edge to 4 ns after it, and must
``scan_en``            then be stable until the next rising edge
``scan_out``           valid from 6 ns after a rising edge until the next rising edge
=====================  ============================================================

``scan_out[7:0]`` change shortly after the rising edge. ``scan_out[39:8]``
change after the falling edge, through the end latch, and stay valid
until the following falling edge. A strobe in the last 4 ns before the
rising edge is therefore valid for all 40 chains.

3.2 Capture
-----------

Capture runs with ``scan_en`` low, ``test_mode`` high and ``clk`` pulses
at the 1.111 ns period. ``scan_en`` is timed at the shift period only, so
at-speed patterns are launched off the capture clock, with two pulses
1.111 ns apart. The last shift edge and the first capture pulse must be
at least one shift period (10 ns) apart, and so must the last capture
pulse and the next shift edge, to let the ``scan_en`` tree settle.

In capture the clock gates follow their functional enables. A gate's
enable is latched inside the gate from scanned logic. The gates are also
opened by their level's synchronous reset, and all but the boundary-cell
gate by the memory BIST.

``rst_n`` is synchronized inside, and it reaches only the first stage of
the reset synchronizer, which is a scan cell like the reset pipeline
behind it. The pattern therefore loads the core reset state, and
``rst_n`` must be held at a constant level during a pattern, normally
high.

3.3 TAP state during scan
-------------------------

The ``tck`` registers are not scanned, so the TAP is set up before a scan
session and then left alone.

1. Reset the TAP with ``trst_n`` low for at least 2 TCK periods, or with
   five TCK cycles with ``tms`` high. All WIRs are then in WS_BYPASS and
   the BIST run request is clear.
2. For a wrapper test, load the WIRs with WIR_SCAN (section 5.3) while
   ``clk`` is stopped or the core is idle. The WIR outputs enter the
   ``clk`` domain without a synchronizer, as static settings.
3. Move the TAP to Run-Test/Idle, stop ``tck`` and keep ``trst_n`` high
   until the session ends. Test-Logic-Reset holds the WIRs in
   WS_BYPASS, so the TAP must not be left there when a wrapper mode is
   needed.

4 Partition wrappers
====================

4.1 Registers
-------------

Each partition has a wrapper instruction register (WIR) of 3 bits and a
wrapper bypass register (WBY) of 1 bit. Both are clocked on the rising
edge of ``wrck``, which is the TAP's ``tck``, and are reset
asynchronously by ``wrstn``. The TAP drives ``wrstn`` low while
``trst_n`` is low and in Test-Logic-Reset. ``selectwir``, ``capturewr``,
``shiftwr`` and ``updatewr`` reach the four wrappers in parallel, and the
serial path runs from ``tdi`` through ``u_part0``, ``u_part1``,
``u_part2`` and ``u_part3`` to ``tdo``. The registers act as below,
with ``selectwir`` high for the WIR and low for the WBY.

========  ======  ==========================  ===========================  ========================  =========
Register  Length  ``capturewr``               ``shiftwr``                  ``updatewr``              Reset
========  ======  ==========================  ===========================  ========================  =========
WIR       3       shift stage loads the       ``wsi`` to bit 2, bit 0 to   instruction loaded from   WS_BYPASS
                  current instruction         ``wso``                      the shift stage
WBY       1       loads 0                     ``wsi`` to ``wso``           none                      0
========  ======  ==========================  ===========================  ========================  =========

4.2 Instructions
----------------

The WIR codes and their effect on the partition's functional ports are
listed below. The boundary cells are clocked every cycle in WS_INTEST and
WS_EXTEST, and otherwise only in shift and during the partition's core
reset.

===========  ======  ============================  ============================
Instruction  Code    Core inputs                   Partition outputs
===========  ======  ============================  ============================
WS_BYPASS    0b000   from the partition pins       from the core
WS_INTEST    0b001   from the input cells          from the core
WS_EXTEST    0b010   from the partition pins       from the output cells
===========  ======  ============================  ============================

Codes 0b011 to 0b111 act as WS_BYPASS. In all modes the input cells
capture the partition pins and the output cells capture the core outputs
when they are clocked.

4.3 Boundary cells
------------------

The boundary cells are ``clk`` registers without reset on the partition's
own chains, ``u_wrapper.input_cells`` and ``u_wrapper.output_cells``.
Their clock gate is enabled by WS_INTEST, WS_EXTEST or the partition's
core reset, and opened by ``scan_en``. The cells of each port are listed
below.

===================  ====  ========================  ===================================
Port                 Dir   Cells                     Note
===================  ====  ========================  ===================================
``pnl_valid``        in    ``input_cells[203]``
``pnl_data[127:0]``  in    ``input_cells[202:75]``
``pnl_last``         in    ``input_cells[74]``
``pnl_kind[1:0]``    in    ``input_cells[73:72]``
``dsp_valid``        in    ``input_cells[71]``
``dsp_desc[29:0]``   in    ``input_cells[70:41]``
``req_ready``        in    ``input_cells[40]``
``rsp_valid``        in    ``input_cells[39]``
``rsp_data[31:0]``   in    ``input_cells[38:7]``
``rsp_tag[5:0]``     in    ``input_cells[6:1]``
``rsp_err``          in    ``input_cells[0]``
``pnl_ready``        out   ``output_cells[58]``
``dsp_ready``        out   ``output_cells[57]``
``dsp_done``         out   ``output_cells[56]``
``dsp_done_slot``    out   ``output_cells[55]``
``req_valid``        out   ``output_cells[54]``
``req_op[1:0]``      out   ``output_cells[53:52]``
``req_row[12:0]``    out   ``output_cells[51:39]``
``req_data[31:0]``   out   ``output_cells[38:7]``
``req_tag[5:0]``     out   ``output_cells[6:1]``
``req_err``          out   ``output_cells[0]``
===================  ====  ========================  ===================================

The partition reads every bit of every functional input, so each input
cell survives synthesis. The netlist has 204 input cells and 59 output
cells per partition, and every functional port is observed in
WS_EXTEST.

4.4 Use
-------

To test one copy alone, its WIR is loaded with WS_INTEST and the others
are left in WS_BYPASS. Its core is then driven from the input cells and
observed in the output cells and its own chains. Because the copies
have identical chains, all four can also be loaded with WS_INTEST and
take the same pattern on their chains at once.

To test the spine logic and the partition interconnect, all four WIRs are
loaded with WS_EXTEST. The output cells then drive the spine and the
input cells capture what the spine sends. The core still sees its
input pins in this mode, but cannot drive the spine.

5 TAP
=====

5.1 Controller
--------------

The TAP has the IEEE 1149.1 state machine and a 4-bit instruction
register. ``trst_n`` low, or five TCK cycles with ``tms`` high, puts it
in Test-Logic-Reset, which loads IDCODE, clears the BIST run request and
holds the wrappers in reset. Capture-IR loads 0b0001. Each register
shifts from TDI toward TDO with bit 0 nearest TDO, so bit 0 is shifted
out first. A new instruction, and the run request of MBIST_CTRL, take
effect on the rising TCK edge that leaves Update-IR or Update-DR.

``tdo`` is updated on the falling edge of TCK. In Shift-IR and Shift-DR
it carries the bit nearest TDO of the selected register, and in all
other states it is driven low. The block has no TDO enable, so the chip's
TAP chain must select or gate it.

5.2 Instructions
----------------

The instructions and their data registers are listed below. Codes that
are not listed select BYPASS.

============  ======  =====================  ======  ============================  ==========================
Instruction   Code    Data register          Length  Capture-DR loads              Update-DR
============  ======  =====================  ======  ============================  ==========================
IDCODE        0b0001  device identification  32      0x05701001                    none
WIR_SCAN      0b0010  four WIRs in series    12      each WIR's instruction        loads every WIR
WBY_SCAN      0b0011  four WBYs in series    4       0                             none
MBIST_CTRL    0b0100  run request            1       the present run request       sets the run request
MBIST_STATUS  0b0101  BIST status            26      done and fail bits            none
BYPASS        0b1111  bypass                 1       0                             none
============  ======  =====================  ======  ============================  ==========================

IDCODE is the reset instruction. Its fields are listed below.

============  =======  ========
Field         Bits     Value
============  =======  ========
version       [31:28]  0x0
part number   [27:12]  0x5701
manufacturer  [11:1]   0x000
fixed one     [0]      1
============  =======  ========

5.3 Wrapper scans
-----------------

WIR_SCAN and WBY_SCAN shift through the wrappers, with ``u_part0``
nearest TDI and ``u_part3`` nearest TDO. Bit k of the data register is
the k-th bit shifted out, and also the k-th bit shifted in. The layout
is listed below.

============  ============  =============
Copy          WIR_SCAN      WBY_SCAN
============  ============  =============
``u_part3``   bits [2:0]    bit 0
``u_part2``   bits [5:3]    bit 1
``u_part1``   bits [8:6]    bit 2
``u_part0``   bits [11:9]   bit 3
============  ============  =============

Each 3-bit field holds its WIR with bit 0 lowest. WS_INTEST in
``u_part1`` alone is 0x040, WS_INTEST in all four copies is 0x249, and
WS_EXTEST in all four is 0x492. The value shifted out is the previous
setting of the four WIRs.

6 Memory BIST
=============

6.1 Engines
-----------

Five BIST engines run March C- in parallel at the ``clk`` rate. Each
partition has one for its own five macros, and the spine has one for the
four banks and the descriptor table. The engines are listed below.

=====================  ============================================  =============
Engine                 Macros                                        Address sweep
=====================  ============================================  =============
``u_partP.u_mbist``    four ``fakeram_256x64`` panel memories and    2048 words
                       one ``fakeram7_256x32`` row-index map
``u_mbist``            four ``fakeram7_2048x39`` banks and one       2048 words
                       ``fakeram_256x64`` descriptor table
=====================  ============================================  =============

6.2 Algorithm and run time
--------------------------

An engine sweeps an address range of 2^A words, with A = 11 in all five
engines, through the six March C- elements below. A macro of 256 words is
accessed only at addresses 0 to 255 of the sweep. Writes store an
all-zero or all-one word, and each read is compared with the expected
word over all its bits.

=======  =========  ==============
Element  Order      Operations
=======  =========  ==============
0        up         w0
1        up         r0, w1
2        up         r1, w0
3        down       r0, w1
4        down       r1, w0
5        up         r0
=======  =========  ==============

Each operation takes one cycle, so a sweep is 10 x 2^A cycles. The
engine sets done 10 x 2^A + 4 cycles after the first ``clk`` edge at
which it sees its start request, one cycle to leave idle and three to
finish the last compare. That is 20,484 cycles for each engine.

The request reaches the spine engine through a two-stage synchronizer
and one register, and each partition engine through one more register.
The five engines' done flags are ANDed into one ``clk`` register, which
is set 20,489 to 20,490 ``clk`` cycles after the TCK edge that sets the
run request. The TAP samples that register through a two-stage
synchronizer on ``tck``, with no gate between them.

6.3 Procedure
-------------

Before a run, ``rst_n`` must have been released at least 8 ``clk``
cycles earlier, the streams must be idle, and the pins must be set as
for memory BIST in section 1.1. The run is then the TCK sequence below,
from any TAP state. Cycle k of a step is its k-th rising TCK edge. TMS
and TDI are applied before that edge, and TDO is sampled at it.

====  ==================  ======  ====================================  =====================  =========================
Step  Action              Cycles  TMS                                   TDI                    TDO
====  ==================  ======  ====================================  =====================  =========================
1     reset to            6       1, 1, 1, 1, 1, 0                      0                      0
      Run-Test/Idle
2     instruction         10      1, 1, 0, 0, 0, 0, 0, 1, 1, 0          0, 0, 1, 0 in          1, 0, 0, 0 in cycles 5
      MBIST_CTRL                                                        cycles 5 to 8          to 8 (Capture-IR)
3     run request 1       6       1, 0, 0, 1, 1, 0                      1 in cycle 4           present request (0) in
                                                                                               cycle 4
4     wait in             600     0                                     0                      0
      Run-Test/Idle
5     instruction         10      as step 2                             1, 0, 1, 0 in          as step 2
      MBIST_STATUS                                                      cycles 5 to 8
6     read status         31      1, 0, 0, then 25 times 0, then        0                      status bits 0 to 25 in
                                  1, 1, 0                                                      cycles 4 to 29
7     instruction         10      as step 2                             as step 2              as step 2
      MBIST_CTRL
8     run request 0       6       as step 3                             0 in cycle 4           present request (1) in
                                                                                               cycle 4
====  ==================  ======  ====================================  =====================  =========================

The run request is set by the rising edge of step 3's cycle 6, which
leaves Update-DR. Done is set 20,489 to 20,490 ``clk`` cycles later,
22.77 us with ``clk`` at 900 MHz or 569.2 TCK periods at 25 MHz, and
needs three more TCK edges to pass the TAP's synchronizer into
Capture-DR. Step 4 must therefore last at least 560 TCK cycles, since
steps 5 and 6 add 13 edges before Capture-DR, and 600 are used to leave
margin for a slower ``clk``. The whole sequence is 679 TCK cycles,
27.2 us at 25 MHz, and step 1 can be replaced by ``trst_n`` held low for
2 TCK periods followed by one cycle with TMS low. Instead of a fixed
wait, steps 5 and 6 can be repeated until done reads 1. The fail bits read
0 while done is 0. Step 8 clears done and the fail bits. They stay set
until then.

The status value of step 6 is 0x0000001 for a pass, done with no fail
bit. A failing macro sets its own fail bit from section 6.4 as well, so
the value is 0x0000001 plus 2 to the power of that bit. For example a
fault in the row-index map of ``u_part2`` (bit 15) reads 0x0008001, in
bank 2 (bit 23) 0x0800001 and in the descriptor table (bit 25)
0x2000001. In run R14 a stuck cell in each of the 25 macros, one at a
time, was read back through this sequence on the final netlists, each
with its own fail bit alone.

A fail bit is set when its macro returned a word other than the expected
one at least once in the run. The run overwrites the banks, the panel
memories and the descriptor table, so the host must write every row
again before a solve.

6.4 Status bits
---------------

The MBIST_STATUS bits are listed below, with the macro instance of each
fail bit. P is the partition (0 to 3).

==========  ==============================================  ================================
Bit         Macro                                           Instance
==========  ==============================================  ================================
0           done, every engine has finished
1 + 5P      slot 0 panel memory, half-beat bits [63:0]      ``u_partP.u_panel_buffer.``
                                                            ``g_panel[0].u_memory.u_macro``
2 + 5P      slot 0 panel memory, half-beat bits [127:64]    ``g_panel[1]``, as above
3 + 5P      slot 1 panel memory, half-beat bits [63:0]      ``g_panel[2]``, as above
4 + 5P      slot 1 panel memory, half-beat bits [127:64]    ``g_panel[3]``, as above
5 + 5P      row-index map                                   ``u_partP.u_panel_buffer.``
                                                            ``u_index_map.u_macro``
21 to 24    banks 0 to 3                                    ``u_bank0.u_sram.u_macro`` to
                                                            ``u_bank3.u_sram.u_macro``
25          descriptor table                                ``u_dispatcher.u_table.u_macro``
==========  ==============================================  ================================

6.5 Ending a run early
----------------------

Clearing the run request stops the engines and releases the macros
within 5 ``clk`` cycles, and clears the done register within 7. This
holds for MBIST_CTRL with a 0, for ``trst_n`` and for Test-Logic-Reset.
While the request is set, the ingress decoder begins no new packet.
While the engines run, the functional clock gates of both levels are
open. The engines hold the macros until the request is cleared, also
after done.

A core reset ends a run in all five engines and clears their done and
fail bits. The request register of each partition has no reset, so every
engine leaves the reset with the request as the TAP holds it, and starts
only on a rising request. With the request still set, all five stay
idle. MBIST_CTRL must then be cleared and set again, the set at least 8
``clk`` cycles after ``rst_n`` rises.

7 Resets and clocks during test
===============================

``clk`` and ``tck`` are asynchronous to each other. ``rst_n`` must be
held low for at least 16 ``clk`` cycles, and ``trst_n``, which acts
asynchronously, for at least 2 TCK periods. The pin settings of each
mode are given in section 1.1. A BIST run needs ``clk`` running from the
Update-DR that sets the request to the Capture-DR that reads done.

8 Lockup latch list
===================

.. include:: generated/lockup_latches.rst
