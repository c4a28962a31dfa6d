.. ======================================================================
.. r16_top_rebuilt.rst
.. Top placed and routed again with its own clock trunk
.. ======================================================================

R16: top rebuilt on the hand-off abstract
=========================================

Flat timing of the routed R10 databases put the block's clock far
outside its targets. The tree builder had hung the four partition clock
pins on a macro tree that it started early by the partitions' own
insertion delay, then padded the top's register tree with delay buffers
to meet it. The SRAMs, hung on register leaves, and the gated bank
branches landed at either end of the spread::

    func  slow  insertion 746.0 ps  skew 360.7 ps  setup -69.9 ps  hold -95.3 ps
    func  fast  insertion 489.7 ps  skew 243.8 ps                  hold -77.4 ps

The top was redone from its floorplan on the finished partition of R15
(after its first ECO stage), with ``make -o handoff-partition -o
synth-top cts-top``, then route-top and finish-top, on 8 threads, from
the RTL of commit 0dd5cfe and the flow of commit 869b350.

Changes
-------

* The top is placed against the finished partition's hand-off abstract
  and views, which sign-off compares with the layout. The macros check
  now passes (R10 used the abstract of the partition's clock-tree stage,
  whose obstructions differ).
* Clock structure, ``cts_engine.tcl``: a trunk from the ``clk`` pin up
  the spine centre to the middle of the four partition clock pins, then
  west and east to one buffer for each pair and a buffer beside each
  partition pin. Beside the trunk's centre a tap feeds one branch for
  each group of top sinks: the free registers of each spine region, each
  bank clock gate and each SRAM. Only the region and gated nets are given
  to the tree builder. Each branch then gets a chain of BUFx4 delay
  buffers and a trim, so that its mean arrival sits in the middle of the
  partitions' register arrivals, the partition pin arrival plus the
  latency range of the partition's view.
* Every signal port gets a BUFx4f at placement, and slew is repaired at
  global route with a 10% margin.
* The die height's rounding goes into the north margin, not the
  channel.

The tree stage reports the balance::

    cts: partition pins 188.6 ps late, 107.7 ps early, target 465.6 ps late at SS, 265.1 ps early at FF
    cts: registers_south   3915 sinks  5 delay buffers, built  352.3 ps, SS late  464.3 to  490.2 mean  479.5 ps
    cts: gate_u_bank1_...   493 sinks  6 delay buffers, built  336.9 ps, SS late  457.5 to  504.9 mean  474.3 ps

Results
-------

Global route had no overflow, and the detailed router ended with no
violation after 1 h 27 min. The route stage's own extracted report (the
implementation constraints) read -23.2 ps setup and -0.9 ps hold. Flat
timing (``make timing-flat`` on the final databases of both levels with
their final extraction) is compared below with R11.

==================================  ===============  ===============
Figure, flat, func                  R11              R16
==================================  ===============  ===============
insertion at SS, latest (ps)        746.0            520.9
skew at SS (ps)                     360.7            149.2
setup WNS at SS (ps)                -69.9            -23.2
hold WNS at SS (ps)                 -95.3            +0.4
channels (um)                       12.94            11.83
hold buffers at the tree stage      2,495            2,294
==================================  ===============  ===============

The setup misses are the top's own paths, the ingress panel output
registers and the bank 3 crossbar queue, the same that the route stage
reported. The skew comes from the partitions: their own registers spread
over about 140 ps at SS once the derates apply, so the block's skew
cannot reach 100 ps from the top alone. The partition's tree of R13,
not yet routed, is estimated at 66 ps.

Sign-off
--------

The full ``signoff run`` of the rebuilt top (excerpt
``excerpts/r16_top_signoff.txt``) ended SIGNOFF FAIL with 23 checks
passing. DRC, LVS, routing, crossings, equivalence, gate-level bench,
power (211.8 mW) and IR (1.81% VDD, 1.86% VSS) pass. Macros, clocks and
the port-buffer item pass and failed only because their pending rows of
R11 are now void, which are removed. Open or failing:

* slack: setup -23.2 ps at SS on 14 endpoints, hold -0.9 ps at FF on
  three descriptor-table address pins (R11: -34.3 and -30.6 ps);
* electrical: 39 pins over the 0.32 ns slew limit at SS (placement
  repair buffers, worst 0.399 ns) and 21 at TT and FF on the TAP data
  register's SETN pins, the ``trst_n`` tree (R11: 5 nets);
* levels: the partition run that it reads is not a pass;
* record: cell area and hold differ from the figures recorded for R12.

``make ir-sum`` on the sign-off reports gives 2.16% against 2.4%, and
2.70% at 1.25 times the power against 3.0%. ``make ports-600ps`` on the
routed top misses input setup by 97.4 ps and output hold by 70.1 ps,
since the engine's registers now arrive at 452 ps (SS) against the
neighbour's 600 ps (R10: -1.9 ps hold). ``make final-checks`` passes the
channels (11.83 um) and the Vt mix (12.8% SLVT at the top) and fails the
chain balance (912 cells, 106.2%), since the RTL is that of 0dd5cfe.

What failed or was not done
---------------------------

The slack and slew misses need a scripted ECO on the routed top, which
was not run. The stream-port miss needs the whole tree about 80 ps
later, within the 600 ps cap; it was not tried. The top was finished on
the partition of R15's first ECO stage, not its setup round.

