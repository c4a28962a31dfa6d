.. ======================================================================
.. r02_top_first_place.rst
.. First synthesis and placement of the block top
.. ======================================================================

R02: first top placement
========================

The top of the first full integration (working tree before commit
2a60f3b, with the first bank crossbar) was synthesized against a
port-only stub of the partition and placed on the designed floorplan
(die 429.4 x 274.3 um, 1.57:1, spine 140.4 um) on 6 threads. Scan was
not yet inserted.

The top's own logic came to 83,568 cells and 14,278 flops, 4.6 times
its 18,000 estimate. Placement missed setup by 112 ps::

    worst slack max -112.3
    tns max -12098

The worst paths ran from a crossbar queue head through the bank's
acceptance check to bank 1's accumulate register, about 26 levels, and
the crossbar alone held 35,259 cells and 7,296 flops in sixteen queues of
four entries, one per partition and bank. The crossbar was rebuilt
around one two-entry queue per bank with three request slots per
partition (commit 0dd5cfe), and the spine's buffers were narrowed
(commit 42bcc60).

========================  ==========  ==========
Figure                    R02         R05
========================  ==========  ==========
top cells at synthesis    83,568      43,749
top flops (clk)           14,278      7,291
crossbar cells            35,259      7,779
========================  ==========  ==========

Placed timing of the rebuilt top is in R05.
