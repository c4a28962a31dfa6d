.. ======================================================================
.. r18_partition_rebuilt.rst
.. Partition rebuilt from the new RTL freeze
.. ======================================================================

R18: partition rebuilt from RTL 2941335
=======================================

The partition was built again from a clean build folder on the RTL of
the freeze at commit 2941335, with the pre-route stages of R13 (port
buffers, the scan enable tree and the new clock tree) and the stage
scripts of commit dbca32d. Stages ran by ``make`` on 8 threads. The top of R19 was
placed, clocked and routed at the same time against this run's views of
the clock-tree stage.

1. Build
--------

The stage times and the main figures are listed below.

=========================  ==========  ===============================================
Stage                      Time        Figures
=========================  ==========  ===============================================
synthesis                  193 s       40,775 cells, 8,380 um2
floorplan to placement     400 s       density 0.62
port buffers, scan_en      485 s       0 ports without a buffer
clock tree                 339 s       estimated at SS: 250.6 to 337.2 ps, skew 86.6 ps
global and detailed route  10,558 s    no overflow, 0 violations after 7 passes
=========================  ==========  ===============================================

The scan stitch gives eight chains of 850 and 851 cells with 244 lockup
latches. With the top's eight chains of 891 and 892 cells (R19) the
longest chain is 103.8% of the 40-chain mean of 859.0, against 105%.

The clock tree misses its own targets. The estimated latest register is
at 337.2 ps against 300 ps, and the skew is 86.6 ps, where R13 estimated
320.5 ps and 66 ps on the RTL of 0dd5cfe. The histogram of cts.rpt
(``excerpts/r18_partition_cts.txt``) has 83% of the 7,056 sinks between
290 and 320 ps, and its early tail (250 to 290 ps, 452 sinks) and late
tail (320 to 340 ps, 586 sinks) set the skew.

2. Timing after routing
-----------------------

The route stage repairs setup with 15 ps of margin at global route. Its
own figures, in the implementation constraints, are given below.

=========================================  ===========  ===========
Figure                                     setup (ps)   hold (ps)
=========================================  ===========  ===========
global route, after repair, estimated      +25.3        +8.6
detailed route, extracted                  +46.6        -12.2
=========================================  ===========  ===========

The hold miss is the shift path from ``scan_in[2]`` through its port
buffer to the first flop of chain 2, at FF. Extraction also finds 39
pins between 240 and 253 ps of slew, over the implementation
constraints' 240 ps and under Liberty's 320 ps.

3. ECO stages
-------------

The first ECO stage found no wide net and no unbuffered port. One clock
leaf had a register pin over 55 ps at TT (one pin over the 60 ps limit),
and its buffer moved 26.1 um to its registers, so 21 nets were to be
routed again. The detailed router still worked over the whole
partition: its first pass took 32 minutes and left 1,208 violations,
about as many passes as a full route were still to come, and the setup
and hold round would have needed as many again. The ECO stage was
stopped there, and the finish stage read the routed database itself
(``make finish-partition PARTITION_ROUTED=build/solve_partition/5_route.odb``
with ``-o`` for the two ECO stages). The one clock pin over 60 ps at TT
and the shift hold miss at ``scan_in[2]`` are therefore still in the
finished partition.

4. Sign-off
-----------

The full ``signoff run`` of the finished partition (excerpt
``excerpts/r18_partition_signoff.txt``) ended SIGNOFF FAIL with 25
checks passing::

    FAIL  slack        96 of 97 items passed
            fail pending/setup/*: nothing fails under the pending row
            solve_partition:slack:setup/*: remove the row
    FAIL  clocks       28 of 32 items passed
            fail slew/func/TT: 78.572 ps (at most 60),
            u_update.response_tag[1]$_DFF_P_/CLK; 1 of 7060 pins over
    FAIL  record       12 of 17 items passed

Setup and hold pass in every mode at SS, TT and FF (worst +37.3 ps and
+6.3 ps), so the pending setup row of R15 is removed. The shift hold
miss at ``scan_in[2]`` that the route stage read in the implementation
constraints does not appear in sign-off's shift mode. The one clock pin
over 60 ps at TT is the pin that the ECO stage would have mended. The
record fails because the new RTL changed the figures that R15 recorded.

The figures are compared with the last partition run below.

==========================================  ==========  ==========
Sign-off figure                             R15         R18
==========================================  ==========  ==========
RTL                                         0dd5cfe     2941335
ECO stages on the routed database           2           0
setup, worst mode, SS (ps)                  -3.5        +37.3
hold, worst mode, FF (ps)                   +11.0       +6.3
clock pins over 60 ps at TT                 0           1
slew pins over 0.32 ns                      0           0
ports without a buffer                      0           0
cell area (um2)                             6,187.2     6,364.4
power (mW)                                  39.2        40.1
IR drop, worst rail                         0.30%       0.35%
mutants caught of 30 and of 20               26, 17      26, 17
checks passed                               25          25
==========================================  ==========  ==========

The routed partition's view puts its latest register at 277.3 ps (rise)
and 290.3 ps (fall) at SS, inside its 300 ps share. Its clock-tree view,
which the top of R19 was balanced to, read 318.0 and 335.8 ps.

5. Not done
-----------

The ECO stage and the setup and hold round were not completed, so the
clock pin miss stands. The detailed router of the ECO stage works over
the whole partition however few nets changed, which makes each ECO
round about as long as a full route, and that is the next cause to
remove. The hand-off views of this run were written, but ``make
handoff`` and the integration notes were not refreshed.
