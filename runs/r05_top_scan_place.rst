.. ======================================================================
.. r05_top_scan_place.rst
.. Block top with scan, placed with the partition's views
.. ======================================================================

R05: top with scan, placed
==========================

The top of commit 0dd5cfe's RTL, with the implementation constraints of
commit a7d2fd8, was synthesized against the partition's port stub,
floorplanned around the four placed partition views, swapped to scan
flops, placed and stitched by ``make place-top`` on 6 threads.

The first placement of this RTL missed setup by 125 ps, on the scan
enable's buffer tree to 7,291 scan flops::

    500.00  500.00 ^ input external delay
      4.94  504.94 ^ scan_en (in)
    ...
     11.87 1147.34 ^ u_ingress.u_input.out_data[124]$_DFFE_PP_/SE
           -125.28   slack (VIOLATED)

In every sign-off mode scan_en is either held by case analysis or moves
at the 10 ns shift clock, so the implementation constraints now give it
nine core periods, and placement was redone (the placement stage had not
listed the constraints among its inputs, which was fixed at the same
time)::

    instances        49446
    utilization_pct  81.81
    worst slack max  56.55
    tns max          0.00

========================  ==========  ==========
Figure                    first       R05
========================  ==========  ==========
placed WNS at SS          -125.3 ps   +56.6 ps
placed TNS                -229.9 ns   0
top cells at synthesis    43,749      43,749
top scan flops            7,289       7,289
========================  ==========  ==========

The floorplan check passed every item: die 429.4 x 274.3 um (1.57:1),
partitions at the corners as R0, MY, MX and R180, a 6.5 um channel between
the north and south partitions, banks upright as R0, MY, R0, MY, stream
pins on the south edge and test pins on the west edge, grid to M9.
``signoff run --early`` on the synthesized netlist gave PARTIAL with sdc
39 of 39, constrained 20 of 20 and exceptions 3 of 3. The SLVT share of the
whole block, partitions expanded, was 14.4% of 201,352 logic cells.

The 40-chain check failed by about one point::

    40 chains, mean 858.9, limit 901.9 (105%)
    FAIL chain 0 (top chain 0) has 912 flops, 106.2% of the mean

Hold was read with ideal clocks and is not yet a figure of merit.
