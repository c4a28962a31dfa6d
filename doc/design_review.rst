.. ======================================================================
.. design_review.rst
.. Review findings of the engine plan and their cover
.. ======================================================================

=============================================
Sparse Triangular-Solve Engine: Design Review
=============================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it and worked from the requirements and the plan alone. Each finding was
shown with a concrete failing case, and the plan was fixed before the RTL.
The findings are listed below with the run that covers each one. Bench
runs are named as ``bench test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - One partition per panel packet filled only 128 bits of each beat, so
       ``s_axis_tready`` was low half the time. Four 1,024-value panels took
       about 1,060 cycles, 3.9 FMAs a cycle against 7.5, and narrow panels
       fell to 2.6 to 3.2 because of their index beats.
     - critical
     - A packet carries two partitions' panels, one per half. The loading
       slot is written at 128 bits a cycle while the solving slot is read
       from the other pair of macros. Index half-beats are buffered.
     - ``bench test=workload``: ``FIGURE fma_per_kcycle`` of at least 7,400
       and ``s_axis_tready`` high on at least 95% of steady-state beats.
   * - DR-02
     - A postorder stream filled all eight slots with level-1 panels while
       a level-0 panel waited behind them, so the barrier never opened.
     - high
     - Panel levels never decrease in the stream. A decrease is dropped and
       reported as a stream error.
     - ``bench test=errors``: decreasing level reported, no hang, the next
       solve correct.
   * - DR-03
     - On the single-port bank, an accumulate accepted 6 cycles after
       another needed the port in the other's write cycle, and same-word
       updates one cycle apart took 10 cycles. Both break the 8-cycle limit.
     - high
     - Alternate read and write port phases, acceptance only when every
       stage can run, forwarding from adder, write stage and last-written
       word, crossbar queues sized for w = 4.
     - ``xb_bank`` latency assertion in every run, ``bench test=narrow``
       (same-word updates from four partitions back to back), ``make model``
       (bank pipeline). The model's hazard sequences at fixed distances are
       not yet directed bench tests.
   * - DR-04
     - An uncorrectable word read by an accumulate, or returned as b(k),
       was re-encoded clean, so wrong x left egress unflagged.
     - high
     - Poison pattern on write, poison bit on every forwarding source,
       ``req_err`` on x(k) and every update using it, flag at egress.
     - ``bench test=ecc``: single errors corrected, every dependent value
       flagged.
   * - DR-05
     - Descriptors sent all ahead of their panels overflowed the table at
       the 257th, with no panel able to free an entry. A read-out right
       after the last panel returned b of a root still solving.
     - high
     - Descriptors at most 256 ahead, overflow dropped and reported. The
       configuration gives the supernode count, and egress starts by itself
       when all are done and the banks are drained.
     - ``bench test=ahead`` and ``bench test=wide``.
   * - DR-06
     - Chain balance was checked per level, but the 105% rule is over all
       40 chains. With a spine of 64 to 66% of a partition's scan cells,
       partition chains came to 106.6 to 107.7% of the mean.
     - medium
     - The rule is applied to all 40 chains, which needs T >= 0.762 P.
       Scan cells are counted at the first synthesis, and queues or
       interface stages move into the spine if it falls short.
     - Chain balance check on the stitched netlist, in the CI placement
       check and at sign-off. Top chains were 106.2% of the mean in run
       R05; with the response registers in the partitions they are
       103.8% in runs R18 and R19 (``make check-chains``).
   * - DR-07
     - The IR split gave a partition 0.8% where its own drop is about 0.2%,
       and the top 1.6% where a 50 um bump mesh at about 2 W/mm2 drops
       1.8% or more.
     - medium
     - 2.0% for the top and 0.4% for a partition at workload power, which
       is 3% at 1.25 times. Bumps feed the straps over their pads, and the
       M8 and M9 straps are sized for partition density.
     - ``signoff`` IR check at both levels, and ``make ir-sum``, which
       adds the two drops: 2.243% against 2.4%, and 2.804% against 3.0%
       at 1.25 times the power, on the release databases (run R33).
   * - DR-08
     - The two 8-cycle loops sit inside a partition and a bank, out of the
       bench's sight, so a 9-cycle bank passed every run.
     - medium
     - Both limits are RTL assertions, in ``supernode_sequencer`` and
       ``xb_bank``, active in RTL and netlist runs.
     - The assertions, in every bench run, and ``make loop-assertions``
       (*Test Description*, section 5.11). On copies of the RTL with one
       stage more in either loop, ``bench test=narrow`` ends at "x
       broadcast not exactly FMA_STAGES + 1 cycles after the FMA issue
       of its pivot" and at "accumulate to word 24 not written 8 cycles
       after acceptance", and it passes on the RTL. The target took 4 min
       48 s on four cores. Sign-off's mutants are still simulated without
       assertions and change one bit rather than a stage.
   * - DR-09
     - Clock gates had no override. In MBIST mode without traffic the
       macros got no clock, and from a random start a closed gate kept a
       stale bank write stage through reset.
     - medium
     - Gate enables are forced open by the synchronous reset and by the
       BIST. The ``rst_n`` minimum covers the reset pipeline and one open
       edge per gated branch.
     - BIST on the final netlist, four-state run with no unknown control
       output after reset, ``bench test=reset`` from random starts,
       ``bench test=mbist_reset``.
   * - DR-10
     - The next solve's right-hand side reached the banks and overwrote x
       before egress had read it.
     - high
     - ``s_axis_tready`` is held low until the last egress beat
       (Interface, section 7.4).
     - ``bench test=ahead`` and ``bench test=random`` with a stalled egress,
       where the next solve is offered right behind the last panel and
       every run checks the hold; ``make model`` (message model).
   * - DR-11
     - A dropped panel or descriptor left its supernode unfinished, so the
       solve hung and the host was never told.
     - high
     - Dropped supernodes count as finished, egress runs, and a solve with
       any stream error sets every ``m_axis_tuser`` bit (Interface, section
       7.5).
     - ``bench test=errors``, ``make model`` (message model).
   * - DR-12
     - Poison did not spread inside the diagonal block, so values solved
       from a poisoned x(k) left unflagged.
     - high
     - Every y and x carries a poison bit, ORed on every fma (Interface,
       section 6.2).
     - ``bench test=ecc``, with an uncorrectable b in the first column of
       a wide supernode.
   * - DR-13
     - Table entries were held until their supernode finished, so a legal
       descriptor 256 ahead of its panel found the table full and was
       dropped.
     - high
     - An entry is freed when its panel header is accepted, and the
       descriptor travels to the slot with LOAD (Interface, sections 4.4
       and 9.1).
     - ``bench test=ahead``, with descriptors exactly 255 ahead.
   * - DR-14
     - The stream ports were timed against the block's mean clock arrival
       rather than the chip's 600 ps balance point. A tree arriving at 450
       to 550 ps left ingress 100 ps less than sign-off allowed, and egress
       hold was checked against the wrong edge.
     - high
     - A second check times the stream ports, with the same budgets,
       against a neighbour clock arriving 600 ps after the ``clk`` pin at
       the slow corner and the scaled figure at the fast one. No locked
       budget is relaxed.
     - ``make ports-600ps``, on the final top of run R31 with its
       extraction: +29.0 ps ingress setup at SS and +5.8 ps egress hold
       at FF, clean (run R26: -71.2 and -75.0 ps; run R10: egress hold
       -1.9 ps). The top's tree now delays its trunk, puts the stream
       output registers on a later branch, and times the streams against
       the spine's point in the implementation constraints.
   * - DR-15
     - The first crossbar kept sixteen four-entry queues, one per
       partition and bank. The top came to 83,568 cells and 14,278 scan
       flops, 4.6 times its estimate, so its chains were 172% of the
       40-chain mean, and placement missed setup by 112 ps on the queue
       heads (runs R02, R03).
     - high
     - The crossbar keeps three request slots per partition and one
       two-entry queue per bank. Order per partition and bank is kept, and
       a bank's read is held one cycle when a lower bank answers the same
       partition, so each partition needs one response register. A single
       queue per bank can block behind its head when two words of one bank
       are hot (0.33 accumulates a cycle against 0.44 before), which the
       narrow-panel rate does not feel (1.75 to 1.80 updates a cycle
       against the stream's 1.76).
     - ``bench test=narrow`` and every bench run; runs R05 (size, scan
       balance and placed timing of the top).

The protocol models found three more timing rules after this review. They
are given in the specification, sections 2.3 and 10, with the runs that
cover them.

The changed partition interface (``test_mode`` removed from the
partition, ``dsp_desc`` narrowed to 30 bits, the crossbar's response
registers moved into the partitions, and the registered BIST done flag
with the partition's request register left without reset) was reviewed
in the same way against the requirements, the specification and the
interface at commit 288ddc4, and the faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-16
     - A read from bank 3 to ``u_part0`` now leaves the bank's response
       register in the spine's east logic column, passes the crossbar's
       select and crosses at least 120 um of the spine to the partition
       pin. With the
       budget's own lines at SS the spine needs 60 ps clock to output,
       about 180 ps for the select (valid, host and source decode, a buffer
       for the fanout of 39 bits and the four-way AND-OR, at 30 to 55 ps a
       level in the SS LVT library), 120 to 150 ps of wire, 65 ps of skew
       and 175 ps of repeaters and derate. That is 600 to 630 ps against
       the unchanged 450 ps input budget of ``rsp_*``, and with the 626 ps
       left inside the partition the two shares add to 1,226 to 1,256 ps
       against the 1,076 ps of the period after uncertainty. The budget
       table still counts a spine register next to the partition and has
       no line for logic.
     - high
     - ``rsp_*`` get a budget of their own in the partition constraints,
       which every mode's constraints read, an input delay of 650 ps with a
       line for the select, which leaves 426 ps for the boundary
       multiplexer and the response input register placed at the pins. FF
       needs no change, since the select only lengthens the minimum path
       against the 0 ps minimum input delay.
     - Partition sign-off port budgets and SS slack with the new ``rsp_*``
       entry, and flat timing across the hierarchy (``make timing-flat``)
       at SS on databases built from this RTL. Neither has run on it.
   * - DR-17
     - Section 3.4 of the specification lists the response registers
       among the ``bank_crossbar`` storage, and its generated table of
       cells by unit still counts them in the crossbar, while section 9.3
       of the interface states that the spine has no register on the
       response ports. A crossbar sized from the specification carries
       160 flops that are now in the partitions.
     - low
     - The crossbar row drops the response registers, the partition's
       response input stage is named instead, and the unit table is
       generated again from this RTL.
     - ``make unit-cells`` on this RTL. No test is needed, as the fault is
       in the documents.
