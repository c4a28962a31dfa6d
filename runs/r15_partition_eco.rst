.. ======================================================================
.. r15_partition_eco.rst
.. Slew, port buffer and setup ECO on the routed partition
.. ======================================================================

R15: partition ECO
==================

The routed partition of R09 missed three electrical and clock items of
sign-off: scan-enable slew, clock-pin slew at TT and unbuffered ports.
They are cleared by a scripted ECO on its routed database, ``make
eco-partition`` (``eco.tcl``), which reads 5_route.odb with its extracted
parasitics, edits it, places and routes the change in place and writes
5_eco.odb. A second scripted round, ``make eco-setup-partition``
(``eco_setup.tcl``), repairs the setup misses that sign-off then found.
The finish stage reads its output, renames the nets that an ECO gave an
instance's name, and extracts the final database for the hand-off views.
The RTL is that of commit 0dd5cfe.

Causes
------

The scan enable slew misses sit on one leaf of the scan_en tree, net240,
which drives the SE pins of 88 product and addend registers of lane 0
from a BUFx24 placed 25 to 30 um away. The route stage did buffer the
tree after scan stitching (the leaf's driver is one of its load_slew
buffers), but it judged the leaf on estimated wires. The extracted leaf
is 40% slower than the estimate::

    SE slew, lane 0 s1_product_carry[18]    SS        FF
    placement estimate                      332.8 ps
    extracted (5_route.spef)                458.4 ps  504.1 ps

A second net, net2019 (92 loads from a BUFx10), reaches 325 ps at FF
only. Together they give the 80 to 98 misses of the slew items.

The clock-pin slew misses are on two leaves. clknet_leaf_0_clk_regs
drives 15 lane_a registers of the update unit and the clock pins of two
panel memories (25 fF each), 66 fF on a BUFx12f, because the memories
were hung on the register tree after it was built::

    18   66.0   56.6   38.8  240.1 ^ clkbuf_leaf_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                76.0   18.1  258.2 ^ u_update.lane_a[26]$_DFF_P_/CLK

clknet_4_8__leaf_u_panel_buffer.gated_clk has its BUFx12f 48 um from its
16 input_data registers, and the wire takes the slew from 18 ps to
71 ps at TT.

The port_buffers item counts outputs as well as inputs. Of the 110 ports
without a buffer, 40 are inputs that meet logic and 70 are outputs
driven straight from logic.

Fix
---

The ECO stage makes three edits and then repairs, places and routes:

* every net with more than 16 loads whose extracted slew is within 10%
  of Liberty's 320 ps is split into groups of at most 16 loads by
  location, each behind a BUFx4f at the group's centre (five nets, 36
  buffers, among them net240 and net2019);
* each port without a buffer gets a BUFx4f at its pin, by insert_buffer
  (buffer_ports skips inputs under case analysis);
* a clock leaf with a register pin over 55 ps at TT gives its memory
  clock pins to a copy of its buffer, fed from the same net, so the
  memories keep their stage count; a leaf buffer far from its registers
  moves to their centre.

New and moved cells are placed with every other cell locked. The nets
of changed cells, of cells beside them in the row and of nets that
changed pins lose their wires, and the incremental global route and the
detailed router route them again.

The detailed router stopped twice, at 20% of its first pass, on a pin
whose net had kept its wires::

    [ERROR DRT-1231] Pin u_update.g_accum\[0\].g_place\[5\].place_word\[4\]$_DFF_P_/SE
        does not have access point

The stage now reroutes the nets of such a cell and its row neighbours
and starts the router again, which then ran through.

Results
-------

The ECO stage ran for 3 h 12 min on 4 threads, almost all of it in
three passes of the detailed router over the 1,470 released nets
(4,148, 701 and 621 violations after the first three passes, then 0).
Its own extracted report, before and after::

    routed database, extracted          after the ECO, extracted
    max slew violations        98       max slew violations        0
    clock pins over 60 ps at TT 30      clock pins over 60 ps at TT 0
    ports without a buffer     110      ports without a buffer     0
    setup slack                -17.2 ps setup slack                -0.1 ps

The finished database first failed sign-off's equivalence check, because
``insert_buffer`` had given 140 nets the name of a buffer::

    ERROR equiv  yosys exited with 1: final.v:162773: ERROR: Cannot add cell
        `\leaf_buffer4681' because a signal with the same name was already created

The finish stage now renames such nets. The full sign-off run that
followed (excerpt ``excerpts/r15_partition_eco_signoff.txt``) passed
electrical and clocks, and told the three pending rows of slew, clock
slew and port buffers to be removed. It missed setup by 15.2 ps at SS
on seven endpoints, the input pnl_valid through a long OA211x2 wire to
the panel input registers::

    fail setup/func/SS: -0.0152 ns (at least 0), pnl_valid to
        u_panel_buffer.input_data[14]$_DFFE_PP_/D; 7 of 14238 endpoints miss

====================================  ==========  ==========  ==========
Sign-off figure                       R09         R15 ECO     R15 setup
====================================  ==========  ==========  ==========
SE pins over 0.32 ns at SS            80 to 98    0           0
clock pins over 60 ps at TT           28          0           0
ports without a buffer                105         0           0
setup, worst mode, SS (ps)            +8.1        -15.2       -3.5
setup endpoints missing               0           7           3
checks failed                         3           4           1
====================================  ==========  ==========  ==========

The setup round reads the ECO database with its parasitics, runs
``repair_timing`` for setup (10 ps margin) and hold (12 ps margin),
places the changed cells with the rest locked and reroutes their nets
and their row neighbours' nets.

It resized three cells to a faster Vt and, with its 12 ps hold margin,
inserted 90 hold buffers. With their row neighbours, 1,289 nets lost
their wires, and the detailed router took 3 h 7 min on 4 threads to
route them again with no violation. Its own extracted report read
+10.4 ps of setup, where sign-off then read -3.5 ps on the same path::

    fail setup/func/SS: -0.003526 ns (at least 0), pnl_valid to
        u_panel_buffer.input_data[94]$_DFFE_PP_/D; 3 of 14238 endpoints miss

In the second full sign-off run (excerpt
``excerpts/r15_partition_setup_signoff.txt``) every other check passed,
with structure open on the listed ``test_mode`` row. The misses are
listed in ``signoff/pending``.

What failed or was not done
---------------------------

* The setup round's margin was too small for the difference between its
  extraction and sign-off's (about 14 ps on this path), and its hold
  repair made the reroute large. A further round with a 25 ps setup
  margin and no hold repair was not run: it needs about three hours.
* The partition's clock tree was not touched by either stage: its latest
  register stays at the R09 figure, 353 ps against its 300 ps share.
* The top of R16 was finished on the partition of the first ECO stage,
  not of the setup round.

