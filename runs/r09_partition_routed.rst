.. ======================================================================
.. r09_partition_routed.rst
.. Partition routed, finished and signed off once
.. ======================================================================

R09: partition routed and finished
==================================

The partition with its memory row on the M4 tracks (R07) was routed by
``make route-partition`` on 8 threads, finished and given its hand-off
views by ``make handoff-partition``. The first attempt stopped in the
incremental global route after repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
      (120, 117) usage=65535 limit=3300

The route stage now repeats the global route in full after repair. The
detailed router then converged in five passes, 2 h 2 min in all::

    Number of violations = 11588, 1394, 801, 25, 0
    Total wire length = 272198 um

Figures after extraction, with the implementation constraints (scan_en
free and timed at the core period, which the sign-off modes never do):

=====================================  ==========  ==========
Figure                                 R07         R09
=====================================  ==========  ==========
setup at SS                            n/a         -22.5 ps
TNS at SS                              n/a         -315.6 ps
hold at FF                             n/a         +5.9 ps
clock latency at SS                    292-373 ps  233-353 ps
router violations                      DRT-0255    0
check_out_gate.py                      n/a         8 of 8
=====================================  ==========  ==========

The first full ``signoff run`` of the routed partition (signoff 1.6d, 8
cores, 23 minutes) passed 22 checks: lock, placement, size, grid,
design, lvs, macros, equiv, parasitics, slack in every mode at every
corner, corners, routing, power, ir, coverage, rtl, drc, gatesim, bench,
constrained and sdc. Its figures::

    setup_slack_ns=0.008057 hold_slack_ns=0.005893
    power_mw=39.265 ir_drop_pct=0.3197 clock_latency_ns=0.2939 clock_skew_ns=0.0770
    lines_percent=99.62 branches_percent=98.97 mutants_percent=76.67

It failed six: mutants (23 of 30 caught at this level, against 26),
clocks (28 clock pins at 76 ps of slew at TT, against 60 ps), record (no
recorded figures yet) and the three below.

* structure: 35 unread inputs, descriptor bits 28 to 61 (elimination
  level and reserved bits), which the partition never reads;
* crossings: 377 paths from the wrapper instruction bits (wrck) into the
  core clock's boundary cells and their clock gate, which were not
  listed; they are now listed as static settings;
* electrical: 80 to 98 pins over the 0.32 ns slew limit, all scan enable
  inputs of the FMA lanes' product registers (0.458 ns at SS). The
  flow repairs slew against Liberty's limit, which is looser, so the
  scan enable tree needs the limit in the constraints and an ECO. The
  same check finds 105 input ports that meet logic with no buffer.

The partition picture (partition_routed.png) is drawn from the final DEF
and shows the memory row with its two 18 um pin channels.

A second full run, with the wrapper crossings listed as static settings
and descriptor bits 28 to 61 listed as unread, and with the misses above
in the pending list, ended with 23 checks passing, structure failing on
``test_mode`` (which nothing in the RTL reads) and mutants, clocks and
electrical open. It wrote the partition's figures to runs/signoff.csv.
The check lines of that run are in excerpts/r09_partition_signoff.txt.
