.. ======================================================================
.. r03_scan_balance.rst
.. Scan chain balance across the two levels
.. ======================================================================

R03: scan chain balance
=======================

Scan was inserted on scratch builds of both levels of the first
integration: flops swapped to SDFH before placement and stitched into
eight chains per level after it. The chain check over all 40 chains
failed::

    top 8 14213 1776 1777 172.4%
    40 chains, mean 1030.7, limit 1082.3 (105%)
    check_chains: FAIL, 8 failures   (exit 1)

The plan expected the top to be the smaller level, so that interface
stages would move from the partitions into the spine. Here the spine was
twice a partition, and the fix was the other way round: the crossbar
and spine were cut (R02). The balance holds when the top's scan flops lie
between 0.762 and 1.063 times a partition's.

========================  ==========  ==========
Figure                    R03         R05
========================  ==========  ==========
partition scan flops P    6,754       6,767
top scan flops T          14,213      7,291
T / P                     2.10        1.077
top chain / mean          172.4%      106.1% (estimate from flop counts)
========================  ==========  ==========

The balance still misses by about one point and is listed as pending.
All 40 chains shifted correctly in the scratch shift simulation.
