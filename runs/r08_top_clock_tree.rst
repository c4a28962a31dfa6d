.. ======================================================================
.. r08_top_clock_tree.rst
.. Top clock tree and a failed pin access
.. ======================================================================

R08: top clock tree, pin access off the tracks
==============================================

The top was placed against views of the partition written after its
clock tree (one corner per session), so that the tree builder sees each
partition's internal latency, and taken through ``make cts-top`` and
``make route-top`` on 5 and 6 threads. The SRAM clock pins were held off
the tree and hung on register leaves afterwards; the partitions stayed
on the macro tree.

The tree builder started the partitions early and delayed the register
tree by 17 delay buffers at its root::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 50 delay buffers
    [INFO RSZ-0032] Inserted 4725 hold buffers.
    worst slack max -57.02
    worst slack min 6.48

Estimated at SS after the tree, with clock wires on M5, the partition
pins arrive at 68 to 135 ps and the top's registers at 367 to 515 ps.
With the partition's own 292 to 373 ps, the block's registers arrive
between about 360 and 515 ps: within the 600 ps of insertion, but about
155 ps apart, against 100. The worst setup path was the reset input,
whose bound ignored the clock latency while its input delay counted the
mean arrival; the bound now keeps the latency.

Routing stopped at pin access::

    [ERROR DRT-0073] No access point for u_part0/capturewr (solve_partition).
    [WARNING DRT-0418] Term u_bank0.u_sram.u_macro/rd_out[0] has no pins on routing grid

Macro pins lie on M4 tracks of their own outline (pitch 0.048 um, offset
0.012 um). The south partitions stood at y = 1.08 um, 22.5 pitches, so
all their pins lay half a pitch off the engine's tracks; the banks and
the descriptor table were off them too. The floorplan now moves each
macro inward to the nearest origin that puts its pins on the tracks,
with the mirror of the north partitions allowed for.

=============================  ==========
Figure (estimated, SS)         R08
=============================  ==========
partition clock pins           68 to 135 ps
top registers                  367 to 515 ps
hold buffers added             4,725
setup after the tree           -57.0 ps (reset input)
detailed route                 DRT-0073
=============================  ==========
