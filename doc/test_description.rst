.. ======================================================================
.. test_description.rst
.. Scan chains, TAP instructions and memory BIST use
.. ======================================================================

================================================
Sparse Triangular-Solve Engine: Test Description
================================================

1 Test access
=============

``sptrsv_engine`` is tested through 40 scan chains on the west edge, an
IEEE 1149.1 TAP that the chip daisy-chains, and one IEEE 1500-style wrapper
around each of its four ``solve_partition`` copies. The TAP also starts
and reads the memory BIST of all 25 SRAM macros. The test pins are listed
below.

===============  ====  =====  =================================================
Pin              Dir   Width  Function
===============  ====  =====  =================================================
``scan_in``      in    40     scan chain inputs
``scan_out``     out   40     scan chain outputs
``scan_en``      in    1      shift enable, also the clock gates' test enable
``test_mode``    in    1      test mode, high in capture
``tck``          in    1      TAP clock, 25 MHz
``trst_n``       in    1      TAP reset, active low, asynchronous
``tms``          in    1      TAP mode select
``tdi``          in    1      TAP data in
``tdo``          out   1      TAP data out, changes on the falling edge of TCK
===============  ====  =====  =================================================

Scan shift runs ``clk`` at 100 MHz with ``scan_en`` high. Capture runs
``clk`` at 900 MHz with ``test_mode`` high and ``scan_en`` low. Scan pins
are timed with 4 ns of external delay in shift, and TAP pins with 40% of
the TCK period. ``rst_n`` must be held low for at least 16 ``clk`` cycles
and ``trst_n`` for at least 2 TCK periods.

2 Scan chains
=============

Every ``clk`` register is on a scan chain, including the wrapper boundary
cells. Registers on ``tck`` (the TAP, the WIRs and the WBYs) are not
scanned. Each level instance has eight chains, assigned as below.

==============  ===========================================  ==========================
Block chains    Pins                                         Owner
==============  ===========================================  ==========================
0 to 7          ``scan_in[7:0]``, ``scan_out[7:0]``          spine
8 to 15         ``scan_in[15:8]``, ``scan_out[15:8]``        ``u_part0``
16 to 23        ``scan_in[23:16]``, ``scan_out[23:16]``      ``u_part1``
24 to 31        ``scan_in[31:24]``, ``scan_out[31:24]``      ``u_part2``
32 to 39        ``scan_in[39:32]``, ``scan_out[39:32]``      ``u_part3``
==============  ===========================================  ==========================

Block chain 8p + 8 + i is chain i of partition p. It runs straight from
block pin ``scan_in[8p+8+i]`` to the partition's ``scan_in[i]``, through
the partition, and from its ``scan_out[i]`` to block pin
``scan_out[8p+8+i]``, with no spine flop on the way. The four partition
copies have identical chains.

Chains are ordered by placement. A lockup latch (DLLx1) ends every
partition chain and holds the last bit for half a cycle where the chain
leaves the partition, because hold in shift is tightest there at the fast
corner. A lockup latch also
stands wherever a chain passes from one clock-gate branch or clock root
to another. The latches add no scan cell to a chain's length.

The target is that no chain be longer than 105% of the mean of all 40.
The length of each chain, its first and last cell and its lockup latches
are given below, traced from the final netlists by ``make chain-list``. The position and clock of each
lockup latch are listed in *Sparse Triangular-Solve Engine: Test Access*,
section 8.

.. include:: generated/scan_chains.rst

3 TAP
=====

3.1 Instructions
----------------

The TAP has a 4-bit instruction register. Test-Logic-Reset, entered by
``trst_n`` or by five TCK cycles with ``tms`` high, loads IDCODE.
Capture-IR loads 0b0001. The instructions are listed below.

============  ======  =========  ===========================================
Instruction   Code    DR length  Data register
============  ======  =========  ===========================================
IDCODE        0b0001  32         0x05701001, the reset instruction
WIR_SCAN      0b0010  12         the four WIRs in series
WBY_SCAN      0b0011  4          the four WBYs in series
MBIST_CTRL    0b0100  1          BIST run request
MBIST_STATUS  0b0101  26         BIST done and fail bits
BYPASS        0b1111  1          bypass, also for every unlisted code
============  ======  =========  ===========================================

In WIR_SCAN and WBY_SCAN, partition 0 is nearest TDI and partition 3
nearest TDO. A scan of 12 bits therefore shifts partition 3's WIR out
first. Within each WIR, bit 0 is nearest TDO.

3.2 Wrapper instructions
------------------------

Each partition's WIR is 3 bits. It is loaded from its shift stage on
Update-DR of WIR_SCAN, and ``trst_n`` sets every WIR to WS_BYPASS. The
codes are listed below.

===========  ======  ==========================================================
Instruction  Code    Effect
===========  ======  ==========================================================
WS_BYPASS    0b000   functional, boundary cells transparent
WS_INTEST    0b001   inward test, core inputs from the input boundary cells
WS_EXTEST    0b010   outward test, partition outputs from the output boundary
                     cells, input cells capture the spine interconnect
===========  ======  ==========================================================

Other codes act as WS_BYPASS. The boundary cells are ``clk`` registers on
the partition's own chains, so the scan pattern loads them with the core
flops.

To test one copy alone, WS_INTEST is loaded into that partition's WIR and
the others are left in WS_BYPASS. To test the spine logic and the
partition interconnect, every WIR is loaded with WS_EXTEST, so each
partition's boundary drives and observes the spine while its core is
isolated.

4 Memory BIST
=============

4.1 Procedure
-------------

Each partition has one BIST engine for its five macros, and the spine has
one for the four banks and the descriptor table. All five engines run
March C- in parallel at the ``clk`` rate: up (w0), up (r0, w1), up (r1,
w0), down (r0, w1), down (r1, w0), up (r0), with all-zero and all-one
words. Functional traffic must be idle during a run, and the contents of
the banks and panel memories are lost.

A run is made as follows.

1. Hold the core idle, with ``clk`` running at 900 MHz.
2. Load MBIST_CTRL and shift a 1 into its data register. Update-DR starts
   every engine through a synchronizer into the ``clk`` domain.
3. Wait for at least 20,500 ``clk`` cycles, about 23 us, which is the
   length of a run over the 2048-word banks.
4. Load MBIST_STATUS and shift out its 26 bits. Bit 0 is done, and a fail
   bit is valid only when done is set.
5. Load MBIST_CTRL and shift a 0 to clear the run. Done and the fail bits
   stay set until then.

A core reset ends a run and its status reads as not done. An engine
starts on a rising run request, so a request held high through a core
reset does not restart the run in any engine, and MBIST_CTRL must be
cleared and then set at least 8 ``clk`` cycles after ``rst_n`` rises.
Clearing the run request, by MBIST_CTRL, by ``trst_n`` or by
Test-Logic-Reset, stops a run within 5 ``clk`` cycles, also with status
not done. After a run the host must write every row again before a
solve.

4.2 Status bits
---------------

The MBIST_STATUS bits are listed below. Bit 0 is shifted out first.

==========  ====================================================
Bits        Meaning
==========  ====================================================
0           done, every engine has finished
1 + 5p + m  partition p, macro m = 0 to 3, the panel memories
5 + 5p      partition p, the row-index map
21 to 24    banks 0 to 3
25          descriptor table
==========  ====================================================

A set fail bit means that the macro returned a word different from the
March pattern at least once during the run.

5 Mutation testing
==================

5.1 Runs
--------

The mutant check of the sign-off runs the twelve bench runs of the
engine on each drawn mutant, once with the top as the design and once
with ``solve_partition``, whose mutants are placed in all four copies. A
mutant is caught when a run fails or hangs. The wide run starts from an
all-zero state, where the other runs start from all ones or, for the
reset run, from a random state. The panel loading order has no reset, so
its power-up value decides which slot an idle panel write would reach. The tap run's memory models hold a
stuck-at cell in every row-index map and a coupling cell in the first
panel memory of every partition, where a write of word 17 from 0 to 1
sets bit 5 of word 200. Only the ascending r0 of March C- finds the
coupling cell. The mutants that no run catches are
listed below with the reason. None of them is removed by a change of the
design.

The figures below are from the checks of both levels in the release run
R33. At the top, one drawn mutant over all modules and two in control
logic were proved to change no output and were replaced.

=========  =======  ========  ====================================================
Level      Draw     Caught    Survivors
=========  =======  ========  ====================================================
partition  all      26 of 30  ``clock_gate.sv`` line 13, ``sram_256x64.sv`` line 36,
                              ``panel_buffer.sv`` lines 181 and 182
partition  control  17 of 20  ``panel_buffer.sv`` lines 125 and 131,
                              ``supernode_sequencer.sv`` line 472
top        all      27 of 30  ``supernode_sequencer.sv`` line 149,
                              ``bank_arbiter.sv`` line 41, ``sptrsv_engine.sv``
                              line 517
top        control  19 of 20  ``panel_buffer.sv`` line 125
=========  =======  ========  ====================================================

Three of these survivors change only power: ``clock_gate.sv`` line 13
(partition mutant 5), ``sram_256x64.sv`` line 36 (partition mutant 10)
and ``sptrsv_engine.sv`` line 517 (top mutant 26). The testbench that
the sign-off runs stays at the block ports, so they remain survivors of
its draw. The project's idle check of section 5.9 (``make
idle-mutants``) catches all three. A first form of that check bound its
checkers to the clock gates and macros from within this testbench. The
same draws then gave 28 of 30 at both levels, but the sign-off's design
check failed its bench/inside item on the four ``bind`` statements, so
that form was withdrawn. The idle window that the testbench keeps at
its ports (section 5.9) was added after R33. With it, ``signoff run
--only lock,design,bench,mutants,coverage`` at both levels, at commit
862efcc, gave the same caught counts and the same survivors as R33, and
coverage passed at both levels (top mutants 694 s, partition mutants
355 s).

5.2 Mutants that change no port
-------------------------------

The mutants below change nothing at the block ports that the interface
defines, in functional use, in scan or through the TAP and BIST, so no
test at the ports can catch them. Each is given with the reason.

==========================================  ==============================================================
Mutant                                      Reason
==========================================  ==============================================================
``clock_gate.sv`` line 13, test enable      The lane clock gate then stays open. Every lane result is used
of the FMA lane gate inverted               only with its valid bit, which is reset and is zero whenever the
                                            gate would be closed, so only power changes. In scan shift the
                                            RTL has no chains, and the netlist is not mutated.
``sram_256x64.sv`` line 36, ``ce & rst_n``  A panel macro then also reads while idle and may write one
stuck at 1                                  half-beat in the first cycle of a core reset. A read is used
                                            only in the cycle after it is made, and a reset empties every
                                            slot, so each panel word is written again before it is read.
``supernode_sequencer.sv`` line 472,        The slot's off-diagonal flag is then set when its off-diagonal
off-diagonal done set for every panel       work begins. A slot finishes only when all its accumulates are
                                            accepted, which is after that work has ended, so ``dsp_done``
                                            comes in the same cycle. Proved equivalent under the
                                            partition's rules by ``make proof-sequencer-mutants`` (section
                                            5.10), k-induction of depth 2 in 20 s.
``supernode_sequencer.sv`` line 149,        A slot that is not busy has its write count and x count both at
``busy[1]`` stuck at 1 in the write         zero, cleared by reset and at the end of each supernode, so no
pending term                                write is requested. Proved equivalent under the partition's
                                            rules by ``make proof-sequencer-mutants`` (section 5.10),
                                            k-induction of depth 2 in 22 s. The rules include the
                                            dispatcher's descriptor sizes, and a LOAD of w = 0 at the
                                            partition's own port does change an output.
``sptrsv_engine.sv`` line 517, bank clock   The bank pipeline gates are then open in use, and in reset and
gate force inverted                         BIST they follow their own enables. Every stage register that a
                                            port sees is qualified by a valid bit, and any set valid bit
                                            opens the gate, so reset still clears them. Only the
                                            last-written register can keep a stale word through a reset, and
                                            it is read only for a word that the interface leaves undefined
                                            (before the first write after power-up, or after a BIST run).
==========================================  ==============================================================

The mutants of ``clock_gate.sv`` line 13, ``sram_256x64.sv`` line 36
and ``sptrsv_engine.sv`` line 517 break the idle rule of
*Specification*, section 5.4. Each leaves a clock gate open or a macro
enabled while the engine is idle, in all four partitions or all four
banks. The idle check of section 5.9 catches them (``make
idle-mutants``). The sign-off mutant check runs only the testbench at
the ports, so they remain survivors of the draws of section 5.1.

The mutant of ``bank_arbiter.sv`` line 41, bit 2 of the wrap value
inverted (pin B of the pointer's multiplexer, the ``'0`` taken after a
grant to requester 5), changes no block port either. The bank takes its requesters in
another order, and the outcome of one bank's requests does not depend on
their order (*Interface*, section 7.2), except in the last bits of a row
that several supernodes update, which section 7.1 there leaves free. The
mutant does break the arbiter's rule (*Specification*, section 3.3).
After a grant to requester 5 the pointer moves to 4 instead of 0, so
while requesters 0 and 5 both request, 5 wins in every cycle and 0 waits
for as long as 5 requests. The arbiter's unit test of section 5.8 catches it (``make
arbiter-mutant``). The sign-off mutant check does not run unit tests, so
the mutant remains a survivor of the top's draw (mutant 18 of the
release run R33, one of three survivors of the 30 drawn over all
modules).

5.3 Mutants that no run reaches
-------------------------------

The mutants below would change a port in some input sequence, but no
run reaches it. They stay listed as survivors.

==========================================  ==============================================================
Mutant                                      Reason
==========================================  ==============================================================
``panel_buffer.sv`` lines 125, 131, 181     Lines 125 and 131 act only when a LOAD reaches the panel buffer
and 182 (loading order and ready):          while the panel ahead still has a half-beat to come, line 182
slot written at a queued LOAD, LOAD in the  only when a half-beat is taken in the cycle in which the last
cycle of a panel's end, held index          half-beat of the panel ahead is used, and line 181 only when a
half-beat in ready, panel end in ready      half-beat that waits for its LOAD is an index half-beat and the
                                            index queue will hold seven entries. Section 5.6 proves that no
                                            sequence at the partition's ports reaches line 181. The loading
                                            order proof of section 5.4 proves that none of the four
                                            conditions occurs behind a spine that keeps the rules of its
                                            model.
==========================================  ==============================================================

The spine decides the next LOAD for a partition only after the packet
ahead has been pushed, only while the partition has a free slot, and
holds the partition's half-beats in the LOAD's transfer cycle. A LOAD
then reaches the panel buffer three cycles after its decision, when at
most one half-beat of the panel ahead is still in the spine, unless the
index queue stalled the last half-beats. A free slot means that the
queue holds entries of the panel ahead alone. A panel of n index
half-beats has at least 2n - 1 value half-beats, which follow the index
half-beats and pass only while the queue holds seven entries or fewer,
and the queue never grows during them. The queue therefore cannot stall
the last two half-beats of a panel. It holds seven entries or fewer once
a panel is in, and its row-index map writes have stopped only while the
other slot is solving. That slot must finish before the next LOAD is
decided, and the LOAD reaches the panel buffer at least seven cycles
after the slot's last map read. The queue drains one entry every four
cycles, so it holds six entries or fewer when a half-beat waits for its
LOAD. The loading order proof of section 5.4 checks this argument.

The runs were measured for these cases with a monitor in a copy of the
panel buffer that was not kept. In all twelve runs a LOAD reached the
panel buffer at least two cycles after the last half-beat of the panel
ahead had been used, and every half-beat that waited for its LOAD met an
empty index queue. A directed case of forty one-column panels of two to
five rows, and of one-column panels of up to 256 rows mixed with small
ones, kept the same two-cycle margin and at most two queue entries at a
waiting half-beat, so it was not added as a run.

*Interface*, section 9 lets a spine send a LOAD while the panel ahead is
still arriving, and the loading order of the panel buffer is built for
it. Only the present spine never does so. The partition bench of section
5.5 sends such LOADs at the partition's own ports. ``make
partition-mutants`` applies each of the four mutants to a copy of the
RTL in the build folder, runs that bench on it, and then runs the panel
buffer's unit witness of section 5.6 on the same copy. The witness
drives the unchanged panel buffer and the changed one side by side with
a finish two cycles after a slot's last map read, which the panel
buffer's own ports allow and no spine sends, and catches a mutant when
an output of the two copies differs. The script first runs the witness
with no mutant, and stops unless the copies agree to its end. The
results of one run of the target, which took 159 s on two cores,
are listed below.

============  ==============  ================  ===============================================
Mutant        Partition       Unit witness      First failure
              bench
============  ==============  ================  ===============================================
line 125      caught, runs    caught            bench run 1: x write of row 125 with a wrong
              1, 2 and 3      (``load_done``)   value, cycle 1,524
line 131      caught, runs    not caught        bench run 1: accumulate of row 5103 with a
              1, 2 and 3                        wrong value, cycle 24
line 181      survives        caught            witness: the copies differ in ``pnl_ready``
                              (``pnl_ready``)
line 182      caught, runs    not caught        bench run 1: accumulate of row 0 that matches
              1, 2 and 3                        no supernode in a slot, cycle 63
============  ==============  ================  ===============================================

Line 181 changes ``pnl_ready`` only in a cycle in which an index
half-beat waits for its LOAD in the input register, that LOAD reaches the
panel buffer (``load_valid``), and the index queue will hold seven
entries after the cycle's map write (``index_count_next`` = 7). The
original keeps ready low there, and the mutant raises it, so that a
second index half-beat of the new panel could be taken with no room left
in the queue. The LOAD needs a free slot, so every queue entry belongs to the
one panel ahead, whose n index half-beats were followed by at least
2n - 1 value half-beats, and the supernode in the other slot must have
finished. Its ``dsp_done`` comes at least 12 cycles after its last
row-index map read, because the accumulate that the read issues passes
stages D and E, five FMA stages, the accumulate queue, the request
register and acceptance before the finish register (proved in section
5.7). The earliest LOAD
that the interface allows, in the cycle before that pulse, reaches the
panel buffer 13 cycles after the read, as one LOAD of run 2 did. No slot
reads the map in those cycles, so the queue writes at least 12 map words
before the LOAD and holds five entries or fewer. In the three runs, the
171 index half-beats that waited for their LOAD met at most two entries.

Section 5.6 proves this argument on the RTL of the panel buffer. Line 181
therefore changes no port of the partition in any sequence that
*Interface*, section 9 allows, and no partition bench case can catch it.
It is caught only by the unit witness, at the panel buffer's own ports,
and ``make partition-mutants`` passes with four of four caught.

The sign-off mutant check does not run the partition bench, so the
figures of section 5.1 are unchanged. A spine that decides headers
earlier (for example with a deeper panel buffer per partition) would
reach lines 125, 131 and 182 from the block ports, where the partition
bench is then the only run that catches them.

5.4 Loading order proof
-----------------------

``make proof`` runs the loading order proof with SymbiYosys. Its model
holds the RTL of the panel buffer and the supernode sequencer of one
partition, fed by the spine's own panel buffer (``spine_skid``) with its
hold of half-beats during a LOAD's transfer. The ingress and the
dispatcher are reduced to the rules listed below, each of which the
spine RTL keeps, and every other choice of the host is free in every
cycle.

=============================================  ===================================================
Rule of the model                              Where the spine keeps it
=============================================  ===================================================
A LOAD is decided only after the last          The ingress decides a header only in its header
half-beat of the packet ahead has been         state, which it enters after the packet's last
pushed, at least four cycles after the         beat. The partition choice is registered from the
previous LOAD's transfer, with no message      previous cycle and excludes a partition with a
valid and a free slot.                         message valid or a LOAD in its two tracking cycles.
A slot is free again three cycles after its    The dispatcher registers ``dsp_done``, clears the
``dsp_done`` pulse.                            slot mirror in the next cycle and then registers
                                               the partition choice.
A panel has ceil((h - w) / 8) index            The dispatcher's table entry, from a valid
half-beats and then ceil(V / 4) value          descriptor (1 <= w <= 32, w <= h <= 256,
half-beats, pushed from the cycle after its    V <= 1024).
LOAD is decided, at most one a cycle.
A START may be sent whenever no message is     Wider than the dispatcher, which starts only
valid, from three cycles after a LOAD.         loaded slots of the current level.
=============================================  ===================================================

The update unit is left out, so the sequencer's inputs from it (read and
write takes, responses, accepts, credits and x broadcasts) are free, and
a slot may finish at any time after its work is issued. The model has no
rule on the time from a slot's last row-index map read to its
``dsp_done``, so this proof does not rest on the 12-cycle gap of section
5.6. The model starts from a reset of three cycles, with every register
that has no reset (such as the loading order) at an arbitrary value, and
takes no later reset, which returns both sides to such a state. The
wrapper is in bypass, the BIST idle and scan off. The SRAM macros hold
no data, since their read data reaches no property. The model runs on
one clock. Yosys turns every register behind a clock gate cell into a
register with an enable (``formalff -declockgate``), and the run fails
if a latch remains.

The properties are listed below, each for every cycle after reset.

=================================================  ===========================
Property                                           Mutants it answers
=================================================  ===========================
No LOAD reaches the panel buffer while its         lines 125 and 131
loading order is not empty.
No half-beat is taken in the cycle in which the    line 182
last half-beat of a panel is used.
A half-beat that waits for its LOAD is not an      line 181
index half-beat while the index queue will hold
seven or more entries.
Every LOAD finds a free slot in the sequencer.     a check of the model
=================================================  ===========================

The ``prove`` task checks the properties by induction, together with the
invariants listed below. For them the model counts the cycles since each
slot's last map read and since its ``dsp_done`` pulse, the cycles and map
writes since the index queue was last written or full, and the
half-beats of the current panel, which is the panel of the last header
decided.

==================  ==============================================================
Group               Invariants
==================  ==============================================================
Reset               In the cycle after the spine's reset and in the first cycle of
                    the partition, the spine, the sequencer and the panel buffer
                    hold their reset values.
LOAD messages       A LOAD is in the sequencer's message register in the second
                    cycle after its header is decided and at the panel buffer in
                    the third, with no other message meanwhile. Its height is 1
                    exactly when its panel has no half-beats.
Slots held          The spine's count of held slots is the number of busy slots,
                    plus a LOAD in the message register, the ``dsp_done`` pulse
                    and its three delayed copies, and is at most two. A slot that
                    is not busy was last read before its ``dsp_done`` pulse.
Sequencer           Loaded and started imply busy, a begun diagonal implies
                    loaded and started, and each done flag implies its begun
                    flag. An active context names a slot that has begun it and
                    not ended it, and work is issued only for a busy, loaded slot.
Reads around a      A slot that waits for its panel was last read no later than
LOAD                the last LOAD transfer. While a LOAD is on its way, at most
                    one slot waits for its panel. If one does, the other is not
                    busy, and neither has been read for 5, 6 and 7 cycles in the
                    three cycles of that way.
Panel buffer slots  Only a slot that waits for its panel has queue entries, a
                    pending or done flag or a place in the loading order, which
                    holds at most one LOAD.
Index queue         At most eight entries. The pointers, the per-slot entry counts
                    and the slots of the live entries agree. With W the map writes
                    since the queue was last written or full,
                    4 x entries - part + W <= 32, and <= 28 while it is not full.
                    While the queue is not empty, W + 1 is at least the number of
                    cycles since then or since the last map read of either slot.
                    A full queue belongs to the panel in progress, which has used
                    no value half-beat. Ready implies the condition from which it
                    is registered, and a half-beat in the input register implies
                    at most seven entries.
Half-beats          The half-beats in the spine's buffer and the input register
                    come in the panel's order, index half-beats first, and only
                    the panel's last carries ``pnl_last``. A half-beat of the
                    panel ahead remains only in the cycle after the next header is
                    decided, as that panel's last, in the input register, where it
                    is used.
Current panel       The half-beats used, held and still to come add up to the
                    panel's n index and V value half-beats, with V >= 2n - 1, and
                    V >= 1 unless the panel has none. None is used before its
                    LOAD reaches the panel buffer. After that the loading order
                    is empty only once every half-beat is used, and the panel's
                    slot has no more entries than index half-beats used.
Queue age           For a panel in progress that has written the queue, the
                    cycles since the queue was last written or full exceed its
                    value half-beats used. Otherwise they are at least twice the
                    entries of the slot that wrote the youngest entry.
Header decision     When the spine can decide a header, its skid entry is empty,
                    a half-beat in its output register meets ready, and at most
                    one slot waits for its panel.
==================  ==============================================================

A half-beat waits for its LOAD only in the cycle in which the LOAD
reaches the panel buffer. The queue then holds entries of the panel ahead
alone, whose last half-beat has been used, so the queue is not full, and
its last write or full cycle lies at least twice as many cycles back as
it has entries.
Neither slot has read the map for seven cycles. With seven entries, W
would therefore be at least six, which the bound of 28 excludes, so the
queue holds six entries or fewer. The bound of 28 holds because value
half-beats pass only while the queue holds seven entries or fewer. A
first set of invariants counted from the last queue write alone and
needed a rule that ``dsp_done`` comes at least two cycles after the
slot's last map read. Counting from a full queue as well removed that
rule.

The proof is seen to fail on a bad input. Its ``early_load`` task gives
the model a spine that decides the next header before the packet ahead
has been pushed. ABC's BMC finds a counterexample at step 12, in which a
LOAD reaches the panel buffer while the panel ahead is still in its
loading order and a half-beat is taken in the cycle of that panel's end.
``make proof`` fails unless that task ends in a counterexample. In a
separate run with the invariants kept in that task, yosys-smtbmc found
the same spine breaking them at step 10, where the early LOAD meets a
loading order that is not empty in its transfer cycle.

The results of one run of ``make proof`` are listed below. The target
took 12 s on one core.

========================  ======================================  =====================================
Task                      Engine                                  Result
========================  ======================================  =====================================
``early_load``            ABC bmc3                                counterexample at step 12, in 3 s
``prove``, four           yosys-smtbmc with Yices, k-induction    proved by induction, in 8 s
properties and the        of depth 3
invariants
========================  ======================================  =====================================

The proof covers the conditions under which the four mutants of section
5.3 act, behind a spine that keeps the rules above. The sign-off mutant
check does not see the proof, so they stay survivors there. Resets
during traffic, the wrapper's test modes and the BIST are not covered,
and the rules of the spine are taken from its RTL by hand and are not
proved. An earlier form of the model, with the clock gates as cell
models in the multiclock mode of SymbiYosys, was undecided with ABC's
PDR after 23 minutes (frame 32, about 16 cycles), as were the whole
``solve_partition`` behind the same rules and the first property alone.

5.5 Partition bench
-------------------

``make partition-bench`` builds one ``solve_partition`` with Verilator
and drives its ports as *Interface*, section 9 allows, with the bench as
dispatcher, panel source and bank. Each LOAD is sent as soon as a slot is
free, or once the panels ahead have no more than a set number of
half-beats still to be transferred. A START follows each LOAD after a set
delay, and half-beats follow from the cycle after their LOAD. The bench
assigns slots by the rule of section 9.1 and drives every input at the
falling clock edge, so a LOAD can be sent in the cycle of the
``dsp_done`` pulse that frees its slot. Reads are answered in order, one
a cycle, at least four cycles after their transfer, from a table of b
in which one value in 40 reads as uncorrectable (``rsp_err``).

The case is written by ``make cases`` into ``tests/cases/partition.hex``,
with the expected requests from the reference model. Its 84 supernodes
are in the groups below.

=====================================================  ===========  ======================
Group                                                  Supernodes   LOAD
=====================================================  ===========  ======================
Smallest panels back to back (w up to 4, h up to 12,   14           as soon as a slot is
one with w = h = 1 and no half-beats)                               free
A small supernode, a panel of 40 to 138 rows, and a    45           0 to 6 half-beats
panel whose LOAD comes before the long panel's end                  before the end
A one-column supernode of 33 to 256 rows whose map     15           as soon as a slot is
reads hold back the index queue, a one-column panel                 free, for the third
of 65 to 129 rows, and a panel that waits for the                   in the cycle of a
first supernode's slot                                              ``dsp_done``
Panels of 1 to 32 columns, mixed                       10           0 to 3 half-beats
                                                                    before the end
=====================================================  ===========  ======================

Every fourth panel repeats rows, and the unused places of the last index
and value half-beats carry random bits. The checks are listed below.

================================================  ==========================================
Check                                             Rule
================================================  ==========================================
Every x write and accumulate equals, in value     *Interface*, sections 5.2 and 7.1
and ``req_err``, the next expected request of
its row for a supernode in a slot
Every read names a started slot and a column of   *Interface*, section 9.3
its supernode, with the row ``first`` plus the
column, once per column
``dsp_done`` names a busy slot whose supernode    *Interface*, section 9.1
was started, read every column and had every
request accepted
The run ends within 200,000 cycles with every     watchdog
supernode finished, and nothing is requested
after the last
================================================  ==========================================

The runs and their results on the RTL are listed below. Run 1 has no
gaps or stalls, so every LOAD comes at the distance from the panel end
that the case sets. Runs 2 and 3 start from random register values and
add gaps between half-beats, request stalls and slower reads.

===  =====================================================  ======  =======================
Run  Plusargs                                               Result  Cycles
===  =====================================================  ======  =======================
1    ``+seed=1``                                            pass    7,362
2    ``+seed=2 +gaps=15 +stalls=10 +latency=3``, random     pass    7,853
     start
3    ``+seed=3 +gaps=5 +stalls=40 +latency=6``, random      pass    8,794
     start
===  =====================================================  ======  =======================

In run 1, 19 LOADs were transferred ahead of the last half-beat of the
panel before them, 7 with it, 61 in the cycle of a ``dsp_done`` and one
in the cycle before the ``dsp_done`` that freed its slot. A
probe in a copy of the bench, which was not kept, counted at the panel
buffer 10 LOADs that arrived with the panel ahead in progress (4 for slot
0 and 6 for slot 1), 9 in the cycle of that panel's end, 26 half-beats
taken in the cycle of a panel's end, and 60 index half-beats that waited
for their LOAD. The target then flips one bit of the first expected
accumulate, and every run must fail, which all three do. Build and runs
take about 28 s on two cores, and CI runs the target.

The bench leaves out resets during traffic, the wrapper, scan and the
BIST, and the protocol errors that the partition ignores. It cannot
foresee a ``dsp_done`` pulse, so a LOAD in the cycle before one comes
only by chance, once in each run.

5.6 Held index half-beat proof
------------------------------

``make proof-held-index`` checks line 181 with SymbiYosys. Its model
holds two copies of the panel buffer RTL, the original and a copy with
the edit of ``make partition-mutants``, which the run makes from the
checked-out file. Both copies take the same inputs. The rest of the
partition is reduced to the rules below, each of which the sequencer and
the update unit keep, and every other choice is free in every cycle.

=============================================  ===================================================
Rule of the model                              Where the partition keeps it
=============================================  ===================================================
Half-beats are held until taken. A panel has   *Interface*, sections 4.6 and 9.2, with
n index half-beats (0 <= n <= 32) and then     n = ceil((h - w) / 8). Each off-diagonal row
max(1, 2n - 1) value half-beats, with          carries at least one value. A further value
``pnl_last`` on the last.                      half-beat writes only the panel memories, so it
                                               acts as a gap with the loader clock running. A
                                               panel without half-beats (w = h = 1) never
                                               reaches the panel buffer.
A LOAD reaches the panel buffer only for a     The sequencer drops a LOAD while both slots are
slot that is not busy.                         busy. A slot is busy from its LOAD to its
                                               ``dsp_done``.
The row-index map is read only for a busy      The sequencer issues work only for a loaded slot.
slot whose panel is in.
A slot finishes only once its panel is in,     The pipeline of section 5.3. A LOAD sent in the
at least 12 cycles after its last map read,    cycle before ``dsp_done`` reaches the panel buffer
and is free for a LOAD from the next cycle.    one cycle after the pulse.
Value reads are free.                          They only open the loader clock gate and read the
                                               panel memories.
=============================================  ===================================================

Half-beat data and map and value addresses are zero, and the SRAM macros
hold no data, because no data reaches ready or the loading order. The
model starts from a reset of three cycles, with every register that has
no reset at an arbitrary value in each copy, and takes no later reset.
The wrapper is in bypass, the BIST idle and scan off. Yosys turns every
register behind a clock gate cell into a register with an enable on the
one clock (``formalff -declockgate``), and the run fails if a latch
remains.

Line 181 reaches only the ready register, so the two copies first differ
in the cycle after the condition of section 5.3 holds in the original.
The ``proof`` task checks that condition on the original alone, by
induction, together with the invariants listed below.

=================================  =========================================================
Group                              Invariants
=================================  =========================================================
Input register and ready           Ready implies room for an index half-beat in the input
                                   register, and such a half-beat implies at most seven
                                   queue entries.
Index queue                        At most eight entries. The pointers, the per-slot entry
                                   counts and the slots of the live entries agree, and only a
                                   busy slot whose panel is not in has entries.
Map writes                         With W the map writes since the last queue write,
                                   4 x entries - part + W <= 32. While the queue is not empty,
                                   W + 1 is at least the number of cycles since the last
                                   queue write or the last map read of either slot.
Slots                              A slot whose panel is not in was last read at least 13
                                   cycles ago. The loading order, pending and done flags name
                                   busy slots whose panels are not in.
Panels                             The half-beats used, held and still to come of the panel
                                   in progress add up to its counts. While the panel that
                                   wrote the youngest entry is not in progress, the cycles
                                   since the last queue write are at least twice its slot's
                                   entries.
=================================  =========================================================

The check is seen to fail on a bad input. ``held_index_witness.sv``
drives the same model through a fixed sequence with a finish gap of two
cycles. Panel A of one value half-beat is in at once, its map reads hold
the queue while panel B writes seven entries and passes its 13 value
half-beats, and the first index half-beat of panel C waits. Two cycles
after the last read slot 0 finishes, and C's LOAD reaches the panel
buffer with seven entries and part 2, so the copies differ in
``pnl_ready`` one cycle later. Verilator checks the rules of the model
as assertions on the way. ``make proof-held-index`` fails unless this
run ends at the miter's ``pnl_ready`` assertion, and then runs
``proof`` and ``miter`` side by side. The results of one run of the
target are listed below.

=========================  ==========  ===============================  ============================
Run                        Finish gap  Tool                             Result
=========================  ==========  ===============================  ============================
``held_index_witness.sv``  2 cycles    Verilator, two copies            copies differ in
                                                                        ``pnl_ready`` at cycle 35
``proof``                  12 cycles   yosys-smtbmc with Yices,         proved by induction, in 6 s
                                       k-induction of depth 3,
                                       original and invariants
``miter``                  12 cycles   ABC bmc3, two copies             no difference in steps 0 to
                                                                        19, in 3 min 36 s
=========================  ==========  ===============================  ============================

The ``proof`` task also passes with a gap of 7 cycles, in a run with
``-G FINISH_GAP=7`` added to its ``read_slang`` line by hand, so the
invariants need five cycles less than the partition's pipeline gives.
With 6 cycles its induction fails at the condition. That is not a
counterexample, because the invariants then no longer exclude the
condition, and the smallest gap at which the copies have been shown to
differ is the witness's two cycles.

Bounded checks alone do not reach a useful depth. The ``miter`` task
reached step 17 after 50 s, step 18 after 110 s and step 19 after
215 s, while the witness needs 35 cycles. Three other checks were tried
and not kept. A bounded check of the whole ``solve_partition`` with the
update unit cut out stopped at step 24 after five minutes. PDR on the
two copies with a gap of two cycles found a difference at step 30 after
five minutes in an earlier form of the model, and none in 30 minutes in
the final form. PDR with a gap of 12 cycles was undecided after nine
minutes.

The 12-cycle gap of the rules table is proved on the RTL of the
sequencer, the update unit and the FMA lanes in section 5.7. The rest of
that rule, that a slot finishes only once its panel is in and is free
for a LOAD from the next cycle, follows from the slot logic of the
sequencer and is not proved. A probe in a copy of the partition bench,
which was not kept, measured 12 cycles as the shortest gap from a slot's
last map read to its ``dsp_done`` in each of the three runs. Resets
during traffic, the wrapper's test modes and the BIST are not covered.
In WS_INTEST the core's inputs come from the input boundary cells one
cycle after the pins, and the interface gives no functional protocol for
that mode.

5.7 Finish gap proof
--------------------

``make proof-finish-gap`` proves the finish gap of section 5.6 with
SymbiYosys. Its model holds the RTL of the supernode sequencer, the
update unit and both FMA lanes of one partition, connected as in
``solve_partition`` and with the lane clock gate. A map read is the one
that the panel buffer makes, for an off-diagonal final step in the issue
register. The property is that ``dsp_done`` for a slot is never asserted
in the cycle of a map read of that slot or in the 11 cycles after it, so
the finish comes at least 12 cycles after the slot's last map read.

The inputs of the model are listed below. None is held to a protocol
rule, so each covers every choice that the rest of the partition and the
spine can make.

=====================================  ==========================  ===============================================
Input                                  Model                       Partition
=====================================  ==========================  ===============================================
``dsp_valid``, ``dsp_desc``            free, any descriptor        the dispatcher, valid descriptors only
``load_done``                          free                        the panel buffer, once a slot's panel is in
Panel value and map read data          free                        the panel memories, which feed only lane
                                                                   operands and request rows
``req_ready``, ``rsp_valid``,          free, without the           the bank crossbar
``rsp_tag``, ``rsp_data``,             response stage, which only
``rsp_err``                            delays responses
FMA lane results                       zero                        ``fp32_fma``, whose values reach no control
``scan_en``, ``bist_active``           low                         functional mode
Reset                                  three cycles at the start,  the core reset, also during traffic
                                       none later
=====================================  ==========================  ===============================================

The ``prove`` task checks the property by induction, together with the
invariants listed below. The counts of the path are kept in separate
counters for the lanes and for each accumulate queue, each of which
changes only by moves into and out of its own part, because a single
count over the whole path left the induction step undecided.

=================================  =========================================================
Group                              Invariants
=================================  =========================================================
Lanes                              A lane stage holds an operation only while its shadow
                                   bit keeps the lane clock running. Lane 1 holds one only
                                   beside lane 0, for the same slot and kind.
Accumulate queues and credits      At most eight entries in each queue, with the pointers
                                   and count in agreement, and at most two requests. The
                                   credits in use equal the final pairs in the issue
                                   register, stages D and E and lane 0, plus the lane 0
                                   entries and a pair whose lane 1 row is still queued.
                                   The lane 1 entries equal the partnered lane 0 entries
                                   plus that pair.
Counters                           The counters of each slot in the lanes and queues, and
                                   of partnered entries, equal the counts from the
                                   registers.
Off-diagonal context               While it is active, its rows are its slot's, a group
                                   has 1 to 8 pairs and ends at most one row past the
                                   panel, and the rows issued for the slot equal the
                                   group's first row plus two per pair issued in the
                                   final column.
Slot flags and rows                Off-diagonal work begun and not done is exactly the
                                   active context's slot, and done, begun, diagonal begun
                                   and busy follow from one another in that order. The
                                   rows issued never exceed the slot's rows, and the rows
                                   accepted plus those on the path equal the rows issued.
Last map read                      At 1 to 10 cycles after a map read, its accumulate is
                                   in stage D (1), stage E (2), lane 0 stages 1 to 5 (3 to
                                   7), an accumulate queue (8), a queue or the request
                                   queue (9), or these or the acceptance register (10).
=================================  =========================================================

The check is seen to fail on a bad input. The ``gap13`` task asserts a
gap of 13 cycles by bounded check, with LOAD descriptors held to those
of the dispatcher's table (1 <= w <= 32, w <= h <= 256). It ends in a
counterexample at the gap assertion at step 22. A supernode of w = 1 and
h = 2 is loaded in slot 0 and has its one map read at step 10. With
the request port ready, its accumulate reaches the acceptance register
at step 20, and ``dsp_done`` follows at step 22, 12 cycles after the
read. ``make proof-finish-gap`` fails unless this task ends in a
counterexample at that assertion, and then runs ``prove``. The results of one run of the
target, which took 2 min 41 s on one core, are listed below.

==========  ==============================  =============================  ==========
Task        Tool                            Result                         Time
==========  ==============================  =============================  ==========
``gap13``   yosys-smtbmc with Yices, BMC    counterexample at step 22,     17 s
            to 30 steps                     gap of 12 cycles
``prove``   yosys-smtbmc with Yices,        proved by induction            2 min 22 s
            k-induction of depth 2
==========  ==============================  =============================  ==========

The gap is therefore exactly 12 cycles at its shortest, which covers
the 7 cycles that the held index proof needs. A first form of the
model, with one count over the whole path, was not kept. Its induction
step was undecided after 20 minutes with the FMA datapath in the model
and after 10 minutes with the datapath returning zero, and ABC PDR on it
was stopped undecided after 4 minutes. Resets during traffic, the wrapper's test
modes and the BIST are not covered.

5.8 Bank arbiter unit test
--------------------------

``make arbiter-mutant`` checks the arbiter rule of *Specification*,
section 3.3 at the ports of ``bank_arbiter``, with the six requesters of
the crossbar. The testbench keeps its own pointer as a model and drives
the request patterns listed below, in this order. A single request one
place before a pointer value is used to set the pointer to that value.

=======  ======  ================================================================
Phase    Cycles  Requests
=======  ======  ================================================================
reset    3       none, reset asserted
single   336     each requester alone for three cycles, upward and then
                 downward, then one random requester or none in each cycle
pairs    1,170   each of the 15 pairs held for 12 cycles from each pointer value
all      150     all six held for 24 cycles from each pointer value
random   20,000  random requests, each requester set with a probability of 1/8
                 to 7/8 that changes every 100 cycles
held     20,000  random arrivals held until granted, with every request
                 withdrawn in one random cycle of 16, as a full queue does
resets   1,190   random requests with a reset of 1 to 3 cycles after every 1 to
                 40 cycles
=======  ======  ================================================================

The cycle counts are those of seed 1. The other seeds differ only in
the resets phase. In every cycle the grant is read after the requests
have settled and before the rising edge, and the checks below are made.

====================  ==================================================================
Check                 Rule
====================  ==================================================================
one grant             at most one grant bit is set
grant to a requester  no grant bit is set without its request
grant on request      a grant is given in every cycle with a request
rotation order        the grant is the model's, which is the first request at or after
                      the model's pointer. The model's pointer moves one past its winner
                      and is cleared in reset.
wait bound            a request held without a grant sees at most 5 grants to others. A
                      withdrawal or a reset starts the count again.
====================  ==================================================================

The testbench prints the errors of each check and ends with a PASS or
FAIL line, and it exits with an error after a FAIL. The target runs it
with seeds 1, 2 and 3 on ``rtl/bank_arbiter.sv``, where each must pass.
It then writes a copy of the arbiter into the build folder with the
wrap value ``'0`` of line 41 replaced by 3'b100, which is the mutant of
section 5.2, and runs seed 1 on it, which must fail. The target stops if line 41 no longer holds the expected text, and
it fails if a build fails, an unchanged run fails or the mutant run
passes. CI runs it after ``make partition-mutants``. The results of one
run of the target, which took 37 s on two cores, are listed below.

===============  ====  ======  ===============================  ===========
Arbiter          Seed  Result  Errors                           Longest
                                                                held wait
===============  ====  ======  ===============================  ===========
unchanged        1     pass    none in 42,849 cycles            5 grants
unchanged        2     pass    none in 42,653 cycles            5 grants
unchanged        3     pass    none in 42,777 cycles            5 grants
line 41 mutant   1     fail    12,124 rotation order and 2,070  30 grants
                               wait bound, in 42,849 cycles
===============  ====  ======  ===============================  ===========

The unchanged arbiter reaches the bound of 5 grants exactly. The mutant
passes the single phase, in which no two requests meet, and fails from
the pairs phase on. At cycle 574, with the model's pointer at 0 and
requesters 0 and 4 requesting, it grants 4 instead of 0, since its
pointer stands at 4 after a grant to requester 5, and the two pointers
differ from then on. The script itself was seen to fail in two
copies that were not kept. With the mutant written as an exclusive-OR
with 3'b000, the copy passed all seeds and ended with "line 41 mutant
survives the unit test". With the line 41 mutant as the unchanged
arbiter, it ended at seed 1 with "the unchanged arbiter fails its unit
test". These two were run with an earlier form of the mutant, in which
bit 2 of the whole next pointer was inverted. That form also fails the
test (18,724 rotation order and 1,959 wait bound errors).

The other three checks were seen to fail once each in copies of the
arbiter edited by hand and not kept: grants to every requester in the
loop (one grant), a second grant to the next requester (grant to a
requester) and requester 3 never granted (grant on request).
Verilator simulates two states, so unknowns on the grant are not
checked here, and the crossbar around the arbiter is represented only
by the cycles that withdraw every request. The sign-off mutant check
does not run this test.

5.9 Idle check
--------------

The engine testbench ends every run with an idle window, and the tap
run opens one more after its BIST run has been cleared. The testbench
waits 16 ``clk`` cycles and then marks a window of 32 cycles in its
variable ``idle_window``. The engine is then idle in the ``func`` mode.
Every test has taken its last egress beat, no BIST request is set, and
every WIR holds WS_BYPASS, which the tap run restores after its EXTEST
solves. At the ports the testbench checks only that no egress beat is
offered in the window (``m_axis_tvalid`` low), because the interface
gives nothing more for an idle engine. With the window in place, ``signoff
run --only lock,design,bench`` passes at both levels (design 14 of 14,
bench 16 of 16).

``make idle-mutants`` compiles the testbench and the RTL with the file
``tests/idle/idle_checks.sv``, which the design description does not
list, so the sign-off never compiles it. The file binds a checker by
module name to every ``ICGx1_ASAP7_75t_L`` and to every instance of
the three macro models. A checker reads ``sptrsv_tb.idle_window``. A
rising ``GCLK``, or a ``clk`` edge with ``ce_in`` high, inside a window
ends the run with a BENCH FAIL line that names the cell, and every
other cell that does the same at that edge is listed. Each checker
counts itself when it starts, the windows are counted as they open, and
a final line gives both counts.

The target runs in two steps. It first runs the twelve bench runs of
the design description on the RTL. Each must end in BENCH PASS with
432 clock gates (*Specification*, section 5.4) and 25 macros attached,
and the checkers must have seen as many windows as the testbench
marked, at least one. It then builds three copies of the RTL in the
build folder, each with one mutant, and runs ``+test=ecc`` on each. That
run must fail by the idle check, and the cells named at the failing edge
must be exactly the mutated ones. An edit is made only where its
expected text stands on its line, so a moved line stops the target. The
mutants are listed below.

=================================================  ==============================================  =====
Mutant                                             Edit in the copy                                Cells
=================================================  ==============================================  =====
``clock_gate.sv`` line 13, test enable of the FMA  ``solve_partition.sv`` line 398, in             4
lane gate inverted (partition mutant 5)            ``u_lane_clock_gate``: ``!scan_en`` on
                                                   ``test_enable``
``sram_256x64.sv`` line 36, ``ce & rst_n`` stuck   the same line: ``1'b1`` in place of             17
at 1 (partition mutant 10)                         ``(ce & rst_n)``
``sptrsv_engine.sv`` line 517, bank clock gate     the same line: the expression inverted          4
force inverted (top mutant 26)
=================================================  ==============================================  =====

Line 13 of ``clock_gate.sv`` serves every gate, so the first copy
inverts the pin at the lane gate's instance alone. The second copy
enables every ``sram_256x64``, which is each partition's four panel
memories and the descriptor table, where the sign-off's draw took panel
memory 3 of each partition. The results of one run of the target with
``IDLE_JOBS=6``, which took 5 min 3 s, are listed below. A second run
with the default of four jobs gave the same results in 6 min 7 s.

=========  ========  =======================================================  =====
Build      Runs      Result                                                   Time
=========  ========  =======================================================  =====
RTL        all 12    all pass, 432 clock gates and 25 macros checked in 13    87 s
                     windows
line 13    ecc       fails at a gated clock edge of                           72 s
                     ``u_part0.u_lane_clock_gate.u_icg`` in window 1, with
                     the lane gates of all four partitions
line 36    ecc       fails at a macro enable of ``u_dispatcher.u_table``      83 s
                     in window 1, with the 16 panel memories
line 517   ecc       fails at a gated clock edge of                           63 s
                     ``u_bank0.u_clock_gate.u_icg`` in window 1, with the
                     gates of all four banks
=========  ========  =======================================================  =====

A copy of the testbench that noted the last gated edge or macro enable
at any time, not kept, set the margin of the rule's 16 cycles. The last
one came 2 or 3 cycles before the last egress beat in each of the twelve
runs, 4 cycles after a RAW_WRITE beat sent to an idle engine, and on the
6th ``clk`` edge after ``rst_n`` rose in a core reset with no traffic.

The target was seen to fail. A first form of the checkers gave their
verdict when the window closed. The testbench went on in that time step
and printed BENCH PASS first, so the line 13 copy passed and the target
failed with "survives". The checkers now end the run at the event
itself. A copy of the checks without the clock gate binds failed with
"0 clock gates and 25 macros attached, expected 432 and 25", and an
edit expected on line 518 of ``sptrsv_engine.sv`` stopped the target
with "line 518 of sptrsv_engine.sv no longer holds".

The target runs on the RTL alone and in two-state simulation, so an
unknown enable is not seen. The windows come only at the end of each
run and after the tap run's BIST, and idle periods within a test, after
a core reset with no traffic and in the scan and BIST modes are not
checked. CI runs the target after ``make arbiter-mutant``. The sign-off
mutant check does not run it.

5.10 Sequencer mutant proofs
----------------------------

``make proof-sequencer-mutants`` proves with SymbiYosys that the two
sequencer mutants of section 5.2 change no output of the supernode
sequencer under the partition's rules. Its miter holds two copies of the
sequencer RTL, the original and a copy with the mutant's edit, which the
run makes from the checked-out file with sed. Both copies take the same
inputs, and every output of the two is compared in every cycle after the
first. In the first cycle both copies hold one arbitrary state with the
reset asserted, and the reset is free in every later cycle. The miter
tasks are listed below.

=====================  ==============================  ================================  ==============
Task                   Mutant                          Edit of the copy                  Expected
=====================  ==============================  ================================  ==============
``write_pending``      line 149, ``busy[1]`` stuck     ``(busy[s] | (s == 1))``          proved
                       at 1
``write_pending0``     line 149, ``busy[0]`` stuck     ``(busy[s] | (s == 0))``          proved
                       at 1
``write_pending_bad``  line 149, ``busy[1]`` stuck     ``(busy[s] & (s != 1))``          counterexample
                       at 0
``off_done``           line 472, the condition stuck   ``off_done[off_begin_slot]`` set  proved
                       at 1 for ``off_done`` alone     in the else branch as well
``off_done_bad``       line 472, the same for the      ``off_done[~off_begin_slot]``     counterexample
                       other slot's flag               set in the else branch
=====================  ==============================  ================================  ==============

The sequencer's inputs are free except for the rules below, which the
dispatcher, the update unit and the FMA lanes keep. Each rule restricts
only the inputs of the current cycle and can always be met, so no rule
cuts a run short.

==================================================  ==================================================
Rule                                                Where it is proved
==================================================  ==================================================
A LOAD descriptor has 1 <= w <= 32 and              Not proved. The dispatcher drops every other
w <= h <= 256.                                      descriptor (*Interface*, sections 4.4 and 9.1).
``x_broadcast`` is asserted exactly eight cycles    ``rules`` task, assertions ``broadcast_time`` and
after a pivot in the issue register, for the        ``broadcast_slot``
pivot's slot.
A write-back of a slot is accepted only while its   ``rules`` task, ``write_accept``
accepted write-backs are fewer than those taken.
An accumulate of a slot is accepted only while its  ``accum_rule`` task, ``accum_accept``
accepted accumulates are fewer than the rows
issued in its final steps since its last finish.
==================================================  ==================================================

The miter tasks prove their assertions by induction, together with the
invariants listed below, which are asserted on the original copy.

=========================  ===============================================================
Group                      Invariants
=========================  ===============================================================
Registers                  Every register of the mutant equals that of the original. For
                           line 472 the mutant's ``off_done`` is also set for the slot
                           whose off-diagonal context is active.
Slot flags                 Diagonal begun implies busy, and each done flag and
                           off-diagonal begun imply diagonal begun. Begun and not done
                           holds exactly for the active context's slot, in each context.
Panel sizes                A busy slot and a LOAD in the message register keep the
                           descriptor rule, and ``slot_rows`` is h - w.
x values and write-backs   With X the slot's x values plus its pivots in the issue
                           register and the eight broadcast delay stages, X and
                           ``write_count`` are zero until the diagonal begins, and
                           ``write_accepted`` <= ``write_count`` <= ``x_final``. While
                           the diagonal is active, X is the column plus one, or plus two
                           once the column's pivot is issued. Once it is done, X = w. A
                           slot that is not busy has ``x_final`` and ``write_count`` at
                           zero.
Diagonal context           While it is active, its width is its slot's and at least 2, its
                           column is at most w - 2, and its row lies from the column plus
                           one to w - 1.
Rows                       The rows of the off-diagonal context as in section 5.7, and the
                           rows accepted are at most the rows issued.
=========================  ===============================================================

Line 149 makes the two copies differ only for a slot that is not busy
and whose write count differs from its x count. A slot finishes only
with w write-backs accepted, so it then has ``x_final`` = w and no pivot
on its way. No x broadcast reaches the slot after its finish, and both
counts stay at zero until its next diagonal begins. The same holds for
slot 0, so ``busy[0]`` stuck at 1, which the draw can also pick, changes
no output either.

Line 472 makes the copies differ only while the slot's off-diagonal
context is active. The rows accepted are then at most the rows issued,
the group's first row plus two for each pair issued in the final column,
which stays below the slot's rows. Neither copy can finish the slot in
that time, and the flags agree again when the context ends.

The ``rules`` task proves the broadcast and write-back rules on the model
of section 5.7 (the sequencer, the update unit and both FMA lanes), with
the descriptor rule and without the finish gap. The invariants above,
apart from the rows, are asserted there as well, together with the
following. A pivot in stage D, stage E or lane 0 stage 1 to 5 is present
exactly when the matching broadcast delay stage holds a pivot, and for
the same slot. A lane stage holds an operation only while its shadow bit
keeps the lane clock running. The write-backs in the request queue and
the acceptance register, plus the slot's accepted ones, equal its
``write_count``. The ``accum_rule`` task proves the accumulate rule on
the finish gap model with its own invariants, for any descriptor, but
without those of the last map read. It adds that the rows accepted are
at most the rows issued. Its count of rows issued is written in the same
way as the miter's.

Each proof is seen to fail on a bad input. ``write_pending_bad`` and
``off_done_bad`` apply mutants of the same lines that do change an
output. ``rules_bad`` claims the broadcast one cycle early, and
``accum_rule_bad`` claims one accumulate more in hand than the rule.
``make proof-sequencer-mutants`` first runs these four by bounded check
and fails unless each ends in a counterexample at its own assertion (an
output of the miter, ``broadcast_time`` and ``accum_accept``). It then
runs the five proofs. Both steps run four tasks at a time, each with a
limit of 30 minutes. The results of one run of the target are listed
below.

=====================  ================================  ===================================  ==========
Task                   Tool                              Result                               Time
=====================  ================================  ===================================  ==========
``write_pending_bad``  yosys-smtbmc with Yices, BMC      counterexample at step 7,            4 s
                       to 24 steps                       ``write_valid``
``off_done_bad``       the same                          counterexample at step 11,           39 s
                                                         ``dsp_done``
``rules_bad``          the same                          counterexample at step 16,           9 s
                                                         ``broadcast_time``
``accum_rule_bad``     the same                          counterexample at step 20,           61 s
                                                         ``accum_accept``
``write_pending``      yosys-smtbmc with Yices,          proved by induction                  22 s
                       k-induction of depth 2
``write_pending0``     the same                          proved by induction                  19 s
``off_done``           the same                          proved by induction                  20 s
``rules``              the same                          proved by induction                  16 s
``accum_rule``         the same                          proved by induction                  2 min 16 s
=====================  ================================  ===================================  ==========

The whole target took 3 min 18 s on four cores. The time of a task
varies with the load of the machine, and ``accum_rule`` took 3 min 26 s
in an earlier run of the same proof.
In ``write_pending_bad`` both slots are loaded and slot 1 is started.
Its diagonal begins in step 6 with x(0) known, and in step 7 the
original requests the write-back of x(0) while the mutant does not. In
``off_done_bad`` both slots hold one-column panels, slot 1 with four
off-diagonal rows and slot 0 with none. Slot 1's off-diagonal context
begins first, and the mutant then sets the flag of slot 0, which
finishes one cycle before it does in the original, where its own
context begins only after slot 1's has ended. ``dsp_done`` differs in
step 11.

Each rule is needed. Runs by hand, on copies of the files that were not
kept, removed one rule at a time and searched for a difference by
bounded check. The results are listed below.

=========================  =====================================================  =================================
Rule removed               Difference found                                       Run
=========================  =====================================================  =================================
x broadcast                Line 149, step 2. A broadcast for idle slot 1 in the   ABC bmc3, 8 s
                           cycle after reset raises its x count, and the mutant
                           requests a write-back.
Accumulate acceptance      Line 472, step 9. Accepts that the update unit never   yosys-smtbmc with Yices, 12 s
                           sends finish a slot during its off-diagonal work.
Descriptor sizes           Line 149, step 17, with every LOAD held to w = h = 0   yosys-smtbmc with Yices, 3 min
                           to shorten the search. See below.                      45 s
Write-back acceptance      Line 149, step 17, with every LOAD held to w = h = 2.  yosys-smtbmc with Yices, 10 min
                           Accepts of write-backs never taken finish a slot       33 s
                           while its pivot is on its way.
=========================  =====================================================  =================================

Without the restriction to one panel size, ABC found no difference up
to step 14 in 13 minutes for the write-back rule, and yosys-smtbmc none
up to step 14 in 26 minutes for the descriptor sizes, and both runs were
stopped.

A LOAD of w = 0 and h = 0 gives the slot one pivot and no write-back or
row to wait for, so the slot finishes in the cycle in which the pivot is
issued. The pivot's broadcast reaches the idle slot eight cycles later
and raises its x count, and the line 149 mutant then requests a
write-back that the original does not. The same run with ``busy[0]``
stuck at 1 ends at step 16. Line 149 is therefore equivalent only under
the descriptor rule. The rule holds at the engine's ports, because the
dispatcher drops every other descriptor. At the partition's own
``dsp_desc`` port it is the interface's rule for a LOAD, whose fields
take the ranges of a descriptor (*Interface*, sections 4.4 and 9.1),
but sign-off's proof of a mutant leaves that port free. No
bench run sends such a LOAD, and the descriptor rule itself is not
proved on the dispatcher RTL.

A first form of the rules proof, with the finish gap invariants and all
three rules in one task, was proved at depth 2 in 25 minutes and was not
kept. At depth 1 its induction failed at an invariant of the last map
read. The rules tasks start from a reset in the first cycles alone, as in
section 5.7, while the miter takes a reset in any cycle, so the rules are
not proved across a reset during traffic. The wrapper's test modes, scan
and the BIST are not covered. The sign-off mutant check does not see
these proofs, so both mutants stay survivors in the figures of section
5.1.

5.11 Loop assertions
--------------------

Two loops of eight cycles are held by assertions in the RTL, which are
active in every bench run. In ``supernode_sequencer`` the x broadcast of
a pivot must come exactly FMA_STAGES + 1 cycles after the pivot's FMA
issue, and the next column of a diagonal must not wait longer than
eight cycles for it. In ``xb_bank`` every accepted accumulate must be
written to the SRAM 8 cycles after acceptance. The bench cannot see
either loop at its ports, and sign-off's mutants are simulated without
assertions and change one bit rather than a stage.

``make loop-assertions`` builds the engine testbench with Verilator and
``--assert`` on the RTL and on two copies of it in the build folder,
each with one loop made one stage longer, and runs ``+test=narrow`` on
each build. The RTL must end in BENCH PASS. Each copy must fail, and its
first error must be the message of its own assertion, so a pass or a
failure of any other kind fails the target. An edit is made only where
its expected text stands on its line, so a moved line stops the target.
The copies are listed below.

=========  ================================================  =========================================
Copy       Edit in the copy                                  Expected message
=========  ================================================  =========================================
sequencer  ``update_unit.sv`` lines 259, 263, 264 and 277:   "x broadcast not exactly FMA_STAGES + 1
           lane 0's pivot result, value, poison and tag      cycles"
           pass one more register before the broadcast
bank       ``xb_bank.sv`` lines 137, 199, 408, 410 and 415   "not written 8 cycles after acceptance"
           to 417: one more register between the encode
           and write stages, included in the pipeline
           clock gate's enable
=========  ================================================  =========================================

The sequencer copy keeps its wait of FMA_STAGES + 2 cycles, so its next
column reads an x that has not yet arrived, but the run ends at the
first late broadcast. The results of one run of ``make
loop-assertions`` on four cores, which took 4 min 48 s, are listed
below. An earlier run of the same script took 5 min 15 s. Almost all of
the time is spent in the three builds, and each simulation takes less
than a second.

=========  ====================================================================  =====
Build      Result of ``+test=narrow``                                            Time
=========  ====================================================================  =====
RTL        BENCH PASS, 3,343 cycles                                              82 s
sequencer  fails at 442 ns, ``supernode_sequencer.sv`` line 573 in               109 s
           ``u_part0.u_sequencer``: "x broadcast not exactly FMA_STAGES + 1
           cycles after the FMA issue of its pivot"
bank       fails at 484 ns, ``xb_bank.sv`` line 491 in ``u_bank1``:              98 s
           "accumulate to word 24 not written 8 cycles after acceptance"
=========  ====================================================================  =====

The target was seen to fail, in a run of its script with the list of
copies changed, not kept. The sequencer copy without edits passed and
was reported as "passes", the bank copy checked against the sequencer's
message was reported as "fails otherwise", and the target ended in
FAIL. An edit expected on line 138 of ``xb_bank.sv`` stopped it with
"line 138 of xb_bank.sv no longer holds".

Only the first error of each copy is checked, so the sequencer's
recurrence assertion ("column recurrence above eight cycles") is not
shown failing on its own. A stage added elsewhere in either loop and
the netlists are not tried. CI does not run the target, and the
sign-off mutant check does not see it.
