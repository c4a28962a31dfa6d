.. ======================================================================
.. r19_top_rebuilt.rst
.. Top rebuilt from the new RTL freeze
.. ======================================================================

R19: top rebuilt from RTL 2941335
=================================

The top was built again from a clean build folder on the RTL of commit
2941335 with the stage scripts of commit dbca32d. Its floorplan,
placement, clock tree and routing read the partition's views of the
clock-tree stage of R18 (abstract and Liberty at SS and FF), so that
both levels routed side by side. That abstract obstructs M1 to M6 over
the partition's core, as the finished one does, because the supply
grid's via stacks already occupy every layer. Its Liberty carries the
partition's estimated tree, 213.4 to 318.0 ps at SS (rise), not the
routed one. The finish stage reads the finished partition's abstract
and GDS.

1. Build
--------

The stage times and the main figures are listed below.

=========================  ==========  ===============================================
Stage                      Time        Figures
=========================  ==========  ===============================================
synthesis                  323 s       43,240 cells, 19,752 um2
floorplan to placement     882 s       density 0.62, buffers at every signal port
clock tree                 675 s       partition pins at 198.2 ps, top registers
                                       484.1 to 523.6 ps at SS (target 477.2 ps)
global and detailed route  7,891 s     no overflow, 0 violations, 7 threads
=========================  ==========  ===============================================

The scan stitch gives eight chains of 891 and 892 cells, 103.8% of the
40-chain mean with the partition's chains of R18, against 105% (R16:
912 cells, 106.2%).

2. Timing after routing
-----------------------

The route stage's own figures, in the implementation constraints with
the partition's clock-tree views, are given below.

=========================================  ===========  ===========
Figure                                     setup (ps)   hold (ps)
=========================================  ===========  ===========
global route, before repair, estimated     -33.7        -23.1
global route, after repair, estimated      +2.4         +5.8
detailed route, extracted                  -24.1        -2.7
=========================================  ===========  ===========

Repair at global route fixed 180 setup endpoints and 141 hold endpoints
(142 hold buffers), but stopped 12.6 ps short of its 15 ps setup
margin.

3. Partition views
------------------

The routed partition (R18) arrives about 40 ps earlier than its
clock-tree views said, which the top's tree was balanced to. The clock
latency in the partition's slow Liberty is listed below (ps).

==============================  ===============  ===============
View                            min rise / fall  max rise / fall
==============================  ===============  ===============
clock-tree stage (``views/``)   213.4 / 226.5    318.0 / 335.8
finished partition (hand-off)   187.3 / 196.9    277.3 / 290.3
==============================  ===============  ===============

The finished abstract also differs from the clock-tree one. Its
obstructions reach 0.97 um further to one edge and 0.04 um further to
the opposite edge, where the partition's own wires run. A scan of the
top's DEF found no top wire centre line in those strips, but the
abstracts differ, and sign-off's macros check fails on it (below).
Since commit 40e6d94 the views stage widens every obstruction to the
partition's outline, and the abstracts of the clock-tree stage and the
finished partition are then identical.

4. Checks on the finished top
-----------------------------

The top was finished on the finished partition's GDS and abstract. A
``signoff run --only`` of its layout, timing and logic checks was run
(``lock, design, timing, macros, placement, grid, routing, power, ir,
structure, crossings, equiv``), leaving out DRC, LVS, the benches,
gate-level simulation and mutants, because the full run takes about
100 minutes. It ended SIGNOFF FAIL with 16 checks passing, clocks, IR (0.93%
VDD, 0.76% VSS) and power among them. Power reads 54.4 mW against
211.8 mW in R16 and the drop is half of R16's; the cause was not
found, and the figure is not used. Its lines (excerpt
``excerpts/r19_top_signoff_partial.txt``, the flat figures in
``excerpts/r19_final_checks.txt``)::

    OPEN  slack   fail setup/func/SS: -0.024119 ns,
                  u_bank_crossbar.g_input[0].target[2]$_DFFE_PP_/QN to
                  u_ingress.u_input.skid_data[196]$_DFFE_PP_/D; 1 of 15499 endpoints
                  fail hold/func/FF: -0.002683 ns,
                  u_bank0.ar_word[9]$_DFF_P_/QN to u_bank0.rd_word[9]$_DFF_P_/D;
                  5 of 15496 endpoints
    OPEN  electrical  fail slew/func/SS: 17 pins over; worst _76104_/Y 0.4057 ns
    FAIL  macros  fail lef/solve_partition: 12 differences from the LEF that
                  the layout was made with: the obstructions on LVTN, ...

The project's checks on the final databases and netlists gave:

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
``make timing-flat``, func, SS         setup -37.4 ps, hold -9.1 ps, insertion 536.2 ps,
                                       skew 182.9 ps
``make timing-flat``, func, FF         setup +197.7 ps, hold -11.8 ps, insertion 348.4 ps,
                                       skew 119.7 ps
``make timing-flat``, shift, SS / FF   hold +10.6 ps / +1.5 ps
``make ports-600ps``                   input setup -70.7 ps (SS), output hold -48.6 ps (FF)
``make check-chains``                  PASS, longest chain 103.8% of the mean
``make shift-sim``                     40 of 40 chains shift (zero delay)
``make chain-list``                    PASS, tables in the test access description
``make final-checks``                  PASS, channels 11.83 um, SLVT 12.2% of the block
``make bist-gate``                     PASS, 25 macros pass and a stuck cell in bits
                                       15, 23 and 25 each flagged (zero delay)
=====================================  ===================================================

The flat skew is the partitions' earliest register (353.3 ps at SS, in
partition 2) against the top's latest (536.2 ps, a bank 3 crossbar
queue register). The top's registers sit about 40 ps late because they
were balanced to the clock-tree views. The flat setup miss is inside
partition 3 (update unit output registers) and the hold miss at the
dispatcher's done slot register, a partition-to-top path, both of which
follow from that offset.

5. Not done
-----------

No full sign-off run of the top, no DRC or LVS of its GDS, no ECO on the
routed top (none exists as a stage yet), no ``make handoff`` and no
``make ir-sum``. The next build clocks the top on the finished
partition's views, or corrects the clock-tree views' latency, and reads
one abstract throughout.
