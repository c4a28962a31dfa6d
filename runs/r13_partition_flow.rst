.. ======================================================================
.. r13_partition_flow.rst
.. Partition port buffers, scan enable tree and clock tree
.. ======================================================================

R13: partition flow through the clock tree
==========================================

The routed partition of R09 missed three items of sign-off that the flow
itself caused: 105 input ports met logic with no buffer, 80 to 98 scan
enable pins of the FMA lanes reached 0.458 ns of slew at SS against
0.32 ns, and 28 clock pins reached 76 ps at TT against 60 ps, with the
latest register at 353 ps against the partition's 300 ps share of the
600 ps insertion limit. This run changes the stages ahead of routing so
that the next rebuild meets them by construction. It was built from a
clean build folder by ``make cts-partition FLOW_CORES=4`` and judged at
the clock tree, with estimated parasitics. It was not routed.

1. Causes
---------

No stage buffered a port, so synthesis left the inputs on logic and the
outputs on logic drivers. The scan enable tree came from placement and
repair, which judged it on estimated wires against Liberty's 320 ps: the
worst leaf read 333 ps at the route stage's estimate and 458 ps once
extracted.

The clock tree was padded to its deepest branch. The lane clock gate
alone clocks 1,115 registers, so the tree below it was five levels deep,
and the tree builder padded every other branch to it with 34 delay
buffers (up to 11 buffers from the pin to an ungated register). The
SRAM clock pins were hung on the nearest register leaf after the tree
was built, which put 66 fF on one BUFx12f. The ``clk`` pin stood at the
top of the spine edge, about 35 um above the middle of the register load.

2. Changes
----------

The changes are listed below with the file that carries each.

================================  ==============================================
File                              Change
================================  ==============================================
floorplan_settings.tcl            ``clk`` pin between the request and response
                                  bands, level with the middle of the logic
port_buffers.tcl, port_check.tcl  new stage after scan stitching: a buffer at
                                  every port by insert_buffer, port nets set
                                  dont_touch, and the scan_en tree (placement's
                                  332 buffers removed, 512 BUFx4f leaves of at
                                  most 24 loads, branch levels of 64 and 8
                                  BUFx12f, a BUFx12f root at the pin)
solve_partition.sdc               240 ps slew limit in the implementation
                                  constraints, and the sentence on scan_en
cts.tcl                           clock gates with more than 40 registers copied
                                  by location (85 copies, 107 gates to 192),
                                  BUFx16f root, leaves of at most 20 registers
                                  within 30 um, gates clustered by 8 within
                                  30 um, each SRAM on a copy of the nearest
                                  register leaf buffer, and the histogram, port,
                                  scan enable and per-mode lines in cts.rpt
flow.mk                           the new stage, which the tree stage now reads
================================  ==============================================

3. Results
----------

The figures below compare the same measures on R09's clock-tree
database (R06's flow) and on this run's. Clock figures are the late
arrival at SS from the ``clk`` pin, over all 7,000 register, latch and
SRAM clock pins, as cts.rpt writes them. Slack, TT slew and the scan
enable figures come from a separate session on 4_cts.odb with the slow,
fast and typical Liberty loaded and each mode's constraints read in
turn. Per-mode slack is the stage's own (cts.rpt). All are estimates.

=========================================  =====================  ==================
Figure                                     R09 at CTS             R13 at CTS
=========================================  =====================  ==================
ports without a buffer                     105 (sign-off)         0
scan enable pin slew, SS                   333 ps (458 routed)    156.4 ps
scan enable pin slew, FF / TT              504 ps routed, FF      104.8 / 120.6 ps
clock insertion, SS                        298.5 to 369.7 ps      257.6 to 323.8 ps
latest register, SS                        n/a                    320.5 ps
skew, SS                                   71.3 ps                66.2 ps
clock pins over 60 ps at TT                28 (sign-off)          0, worst 28.2 ps
setup at SS, func, capture, mbist          -25.9 ps (impl.)       +5.1 ps
setup at SS, shift                         n/a                    +253.8 ps
hold at FF, func, capture, mbist           +11.7 ps (impl.)       +11.8 ps
hold at FF, shift                          n/a                    +12.0 ps
shift hold at FF, ``scan_out`` ports       +5,029 ps              +5,046 ps
hold buffers                               791                    1,762
delay buffers in the tree                  34                     14
standard cells after the tree              44,728                 45,923
cell area after the tree                   6,233.9 um2            6,386.1 um2
=========================================  =====================  ==================

R09's slack is in the implementation constraints, with ``scan_en`` free.
After scan stitching the two builds hold 41,693 and 42,071 cells
(5,826.7 and 5,878.2 um2), so the stages from the port buffers to the
tree add 1,195 cells and 152 um2 more than R09's did, 2.7% and 2.4%.

The histogram and the port stage's report are kept in
excerpts/r13_partition_cts.txt. Most sinks arrive between 270 and
300 ps. The latest are the SRAM clock pins (309 to 324 ps) and about
370 registers of the update unit's accumulator pairs, whose gates the
tree builder padded with two delay buffers.

4_cts.odb was also routed globally in a separate session, with the
route stage's layers and adjustments but without its repair, and timed
on the global-route estimate. Overflow was 0 on every layer and the
global-route wire 355,967 um. The figures are listed below.

=========================================  ==================
Figure, global-route estimate              R13
=========================================  ==================
clock insertion, SS                        268.4 to 335.1 ps
skew, SS                                   66.7 ps
scan enable pin slew, SS                   167.7 ps
scan enable branch inputs, SS              232.9 ps
setup at SS, func, capture, mbist          -30.4 ps
hold at FF, func, capture, mbist           -0.4 ps
setup at SS, shift / hold at FF, shift     +257.3 / +9.3 ps
=========================================  ==================

The setup and hold misses are of the size that the route stage's own
repair at global route is there to clear. R06 read -94.4 ps there after
that repair.

Each ``scan_out`` port is driven by its chain's end latch, which opens
on the falling edge, so its shift hold at FF has half a period of
margin. The scan enable inputs of every clock gate copy sit on the leaf
of the gate they copy.

4. Open items
-------------

* Latest insertion is 323.8 ps in this estimate, over the 300 ps share,
  and skew 66 ps against the 50 ps aimed at. R09 read 369.7 ps in the
  same estimate and 294 ps at sign-off, so the estimate runs high, but
  that does not carry over by itself. The SRAM leaves and the padded
  accumulator gates are the next to shorten.
* The root of the scan enable tree drives its eight branch buffers
  across the whole partition. Their inputs read 243 to 296 ps at SS on
  the placement estimate, over the 240 ps implementation limit, and
  232.9 ps on the global-route estimate. Extracted, they may come near
  320 ps. A level of its own for each half of the partition would
  shorten the root net.
* Hold repair added 1,762 buffers, against 791 in R09, and cell area
  grew by 2.4%. The clock gate copies and the port buffers are the
  likely cause, and were not separated.
* Not run: the route stage with its repair, detailed route, extraction
  and sign-off. The
  equivalence check with the copied clock gates and the scan shift
  simulation on the new netlist are still to be run. ``make
  check-floorplan-partition`` passes, with ``clk`` at 88.9 um between
  the request and response bands.
