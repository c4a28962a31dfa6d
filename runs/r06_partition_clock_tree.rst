.. ======================================================================
.. r06_partition_clock_tree.rst
.. Partition clock tree and global route, scratch build
.. ======================================================================

R06: partition clock tree and global route
==========================================

The scan-stitched partition of R04 was taken through the new clock-tree
and routing stages (flow/scripts, cts.tcl and route.tcl) in a scratch
build on 4 threads. The SRAM clock pins were taken off the net before the
tree was built and hung on the nearest register leaf afterwards, and clock
wires were estimated on M5.

=================================================  ==========================
Figure                                             Result
=================================================  ==========================
insertion at SS, late, 7,025 clk sinks             292.5 to 373.0 ps
spread of those arrivals                           80.6 ps
insertion at FF                                    150 to 221 ps
setup at SS after repair                           -98.4 ps, 7 endpoints
worst hold at FF after repair                      +11.8 ps
hold buffers added                                 1,350
global-route overflow                              0 on every layer
global-route setup estimate                        -94.4 ps (scan_out)
detailed route                                     stopped at 40% of the
                                                   first pass, 21 minutes
=================================================  ==========================

Two faults came out of this run. First, the tree pads every branch to the
deepest clock-gate branch, so the ungated register tree gets about 125 ps
of delay buffers at its root, and the latest flops arrive at 373 ps
against the partition's 300 ps share of the 600 ps limit. Tree settings
(level balancing, a lower delay-buffer derate, BUFx12f only, other
cluster sizes) gave the same or a worse tree. Second, every failing
endpoint is a ``scan_out`` port: each chain ends on a lockup latch that
opens while the clock is low, so the last stage is a half-cycle path
against the 450 ps output budget at the core period. Both are open. The
routed database, GDS and the full sign-off run of the partition follow
from them.
