.. ======================================================================
.. r04_partition_scan_place.rst
.. Partition with scan, placed on the designed floorplan
.. ======================================================================

R04: partition with scan, placed
================================

The partition of commit 0dd5cfe (unchanged since in the partition's
files) was synthesized by ORFS, floorplanned, given its power grid,
swapped to scan flops, placed and stitched by ``make place-partition`` on
6 threads. The same figures came out of two runs with the same inputs.

The stage times and the placement report are below::

    synth-partition      191.1 s   6 threads
    floorplan-partition   32.7 s
    power-grid-partition  22.3 s
    scan-swap-partition   25.6 s
    place-partition      298.2 s
    scan-stitch-partition 30.3 s

    instances        41510
    utilization_pct  56.66
    worst slack max  81.75
    tns max          0.00

The floorplan check passed every item (starting utilization 53.6%, five
macros in a row on the outer edge as MY R0 MY R0 MY, every interface's pins
on the spine-facing edge in bands from the centre corner, grid on M1 to
M6, eight chains of 845 and 846 flops). The constraint check found no
unconstrained endpoint and no unmatched name in any of the four modes, and
``signoff run --early`` gave PARTIAL with sdc 39 of 39, constrained 33 of
33, exceptions 3 of 3 and placement 2 of 2.

The SLVT share was 14.6% of 39,401 logic cells. Hold was read with ideal
clocks and is not yet a figure of merit.
