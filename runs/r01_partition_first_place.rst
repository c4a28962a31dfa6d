.. ======================================================================
.. r01_partition_first_place.rst
.. First synthesis and placement of the solve partition
.. ======================================================================

R01: first partition placement
==============================

The partition RTL of the first full integration (working tree before
commit ceade5b) was synthesized by ORFS at the WC corner and placed by
the project's floorplan, power-grid and placement stages on 6 threads.
Scan was not yet inserted.

The synthesis report gave 50,446 cells and 6,770 flops, close to
the partition's 52,000-cell limit (twice the 26,000 estimate)::

    50446  9257.61 cells
     6770 1.97E+03   DFFHQNx1_ASAP7_75t_L

Placement met setup with room to spare, so the cells, not the timing,
decided the next step. The sequencer's x/y registers were banked by row
parity, the accumulate queue was split per lane and register-file
entries were moved onto clock gates. The next synthesis (R04) gave
40,569 cells.

========================  ==========  ==========
Figure                    R01         R04
========================  ==========  ==========
cells at synthesis        50,446      40,569
flops                     6,770       6,767
placed WNS at SS          +65.2 ps    +81.8 ps
placed TNS                0           0
starting utilization      53.9%       53.6%
========================  ==========  ==========

Hold (-19 ps) was read with ideal clocks and is not a figure of merit
before the clock tree.
