.. ======================================================================
.. r10_top_routed.rst
.. Top routed against the partition's clock-tree views
.. ======================================================================

R10: top routed
===============

The top with its macros on the M4 tracks (R08) was placed and clock-tree
built against views of the R09 partition written after its clock tree,
then routed by ``make route-top`` on 6 threads and finished with the
routed partition's GDS. The tree builder again delayed the register tree
to the partitions' internal latency::

    [INFO CTS-0036]  inserted 47 delay buffers
    [INFO RSZ-0032] Inserted 2434 hold buffers.

Detailed routing converged in seven passes, 2 h 15 min in all::

    Number of violations = 14583, 1929, 1342, 33, 1, 1, 0
    Total wire length = 536549 um
    M7   803780   24426   3.04%   0 / 0 / 0

After extraction the top's own timing, which reads the partition's
Liberty, was within 3 ps::

    worst slack max -2.74
    worst slack min -0.24   (u_part2/pnl_ready to an ingress valid, FF)

Flat timing of the clock-tree databases of both levels, estimated
parasitics, shows what the top's own timing cannot: the top's registers
and bank SRAMs are clocked up to about 300 ps after the partitions'
earliest flops.

=======================================  ==========  ==========
Figure (flat, clock-tree databases)      SS          FF
=======================================  ==========  ==========
insertion, pin to latest sink            759.6 ps    490.0 ps
skew over all clk sinks                  327.8 ps    212.8 ps
setup WNS, func                          -27.9 ps    +185.8 ps
hold WNS, func                           -92.1 ps    -52.5 ps
=======================================  ==========  ==========

The worst hold path runs from u_part0's wrapper output cell (clock at
458 ps) to u_dispatcher.done_slot_q[0] (646 ps). The fix belongs in the
top's tree: the bank SRAM clock pins and the gated bank branches must
join the register tree at the partitions' arrival, not after it. The
full sign-off run of the top was started on the finished database and
stopped unfinished after 62 minutes. Of the checks it had finished,
lock, placement, design, grid, bench, coverage, routing and mutants
passed, and two failed::

    FAIL  macros  lef/solve_partition: 12 differences from the LEF that
          the layout was made with: the obstructions on LVTN, ...
    FAIL  lvs     shorts: 1 shorts: VSS to the inside of u_part0 to the
          inside of u_part1

The first comes from building the top on the partition's abstract from
after its clock tree. The second is not yet root-caused.
