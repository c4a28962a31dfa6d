.. ======================================================================
.. r07_partition_route.rst
.. Partition detailed route stopped at the memory pins
.. ======================================================================

R07: partition routing, stopped at the memory pins
==================================================

The partition of the R04 netlist was stitched again with the scan_out
gate (each chain's lockup latch ANDed with scan_en), taken through the
clock tree and routed by ``make route-partition`` on 8 threads. The
implementation constraints now give the scan outputs no outside share,
because they carry data only in shift mode.

The tree and repair were as in R06, and global routing had no overflow
and left setup within a picosecond::

    clk sinks        7025
    insertion_min_ps 292.5
    insertion_max_ps 373.0
    [INFO RSZ-0032] Inserted 1350 hold buffers.
    M2   227987   117559   51.56%   0 / 0 / 0
    M3   375893   178540   47.50%   0 / 0 / 0
    worst slack max -0.34
    worst slack min 12.01

Detailed routing stopped 24 minutes in, during the first pass::

    Completing 70% with 4566 violations.
    [ERROR DRT-0255] Maze Route cannot find path of net
      u_panel_buffer.g_panel\[1\].u_memory.rdata\[8\] in worker of
      routeBox ( 27930 0 ) ( 31920 3990 ).

All 13 such nets, memory read and write data and two clock leaves, lie
in two 4 um columns at the pin edges of the second and third panel
memories. The channels were first widened from 12 to 18 um, which the
outline still holds (macro row 129.2 um in a 129.6 um core), and rows
were cut back 3 um from each macro instead of 2, so that no cell stands
in front of the pins. Routing then stopped again within eight minutes,
with seven nets at the second memory's pins::

    Failed to find a path between pin
      u_panel_buffer.g_panel\[1\].u_memory.u_macro/rd_out[0] and source aps:
    ( 307 107 3 ) (Idx) / ( 31920 1164 ) (coords)

The pin at y = 1.140 um is a 24 nm square on M4, whose tracks lie at
0.012 um plus multiples of 0.048 um, and the nearest track at 1.164 um
only touches it. The memory row started on the core edge at 1.080 um,
22.5 pitches, so every memory pin lay half a pitch off the tracks and
was reached, if at all, by an off-track jog between its neighbours. The
row now starts at 1.104 um. The wider channels and cut rows stay, since
they also keep the hold buffers at the memory inputs off the pin edge.

=====================  ==========  ==========  ==========
Figure                 R06         R07         R07, 18 um
=====================  ==========  ==========  ==========
setup at SS after GR   -94.4 ps    -0.3 ps     -32.6 ps
hold at FF after GR    +12.0 ps    +12.0 ps    +11.7 ps
GR overflow            0           0           0
detailed route         not ended   DRT-0255    DRT-0255
=====================  ==========  ==========  ==========

The setup figures at global route are in the implementation mode, which
times scan_en at the core period. The -32.6 ps path is scan_en to a scan
enable pin, which every sign-off mode either holds constant or times at
the 10 ns shift period.
