.. ======================================================================
.. r11_top_signoff.rst
.. First full sign-off run of the top, and its mesh
.. ======================================================================

R11: first full sign-off run of the top
=======================================

The routed top of R10 went through ``signoff run
signoff/sptrsv_engine.toml -j 9 --record`` in full. The first start
stopped every timing check at once::

    ERROR slack   error run: a macro's lib has no entry for TT, typical or typical

The partition had views at SS and FF only. ``make handoff-partition``
now writes a third view, ``solve_partition_typical.lib``, from the TT
cells in a session of its own, and the top's configuration names it.
The SS and FF views written again came out byte for byte as before.

The run then completed in 75 minutes (DRC on 222 windows took most of
it), SIGNOFF FAIL with 21 checks passing::

    FAIL  crossings    3 of 6 items passed
    FAIL  ir           drop/VDD: 4.7506 % (at most 2), 33.3 mV at u_part2
    FAIL  lvs          shorts: 1 shorts: VSS to the inside of u_part0 to the inside of u_part1
    FAIL  slack        setup/func/SS: -0.034279 ns, hold/func/FF: -0.030576 ns
    FAIL  clocks       port_skew/func/SS/clk: 0.070461 ns (at most 0.05555)
    FAIL  electrical   slew/func/SS: 5 pins over, port_buffers: 36 ports
    FAIL  levels       solve_partition: report.json says FAIL
    OPEN  macros       lef/solve_partition: 12 differences

Passing: lock, placement, size, grid, structure, design, parasitics,
corners, gatesim (24 of 24), bench, power (212.2 mW), routing, equiv,
coverage, exceptions, constrained, sdc, mutants, rtl, drc, goals.

Three of the failures had causes outside the layout's timing and were
mended before the second run (R12).

* crossings: the top's configuration had no entry. The 2,544 crossings
  come from six sources. The BIST start (tck to clk) is a synchronizer
  and the reset a reset synchronizer. The partitions' outputs are clk
  and tck in their timing view, the tck arcs coming from the wrapper
  boundary cells, which drive the pins only under EXTEST (static). The
  five BIST done flags are ANDed in clk ahead of the tck synchronizer,
  and the fail bits are qualified by that synchronized AND, so both are
  listed as other, with the reason; registering the AND in clk is an
  RTL finding. ``signoff run --only crossings`` then passed 11 of 11.
* lvs: the core grid's first M6 strap (y 1.449 to 1.737 um) ran the
  whole width of the die through u_part0 and u_part1, and its first M5
  strap (x 1.32 to 1.44 um) up through u_part0. The partitions stand at
  the core's edge, and their abstracts leave a 1.08 um margin without
  obstructions, so pdngen did not cut the straps there, and they touched
  the partitions' own wires. The power grid stage now blocks M1 to M6
  over each partition while pdngen runs.
* ir: each rail's M8 and M9 had one 1.6 um strap per 50 um bump pitch,
  and each bump fed one point. The mesh is now M8 straps of both rails
  every 12.5 um and a bundle of four 1.6 um M9 straps under each 16 um
  pad, with a feed point at each strap width along the pad
  (``scripts/flow/bumps.py``). The pad size is a project assumption,
  since the specification gives only the bump pitch.

Since M8 and M9 carry no signals, the new mesh was laid on the routed
database by a stage of its own (``make grid-top``, which runs the power
grid script again: pdngen rips the mesh up and lays it again from the
same definitions). Against R10's mesh only shrinks appear below M8 (the
two straps above, trimmed M5 ends and the M7 VSS ends at the bottom
row), which was checked shape by shape, and the M8 offset was chosen so
that no M7 strap has to grow. On that database:

=======================================  ==============  ==============
Check (``signoff run --only``)            R10 mesh        new mesh
=======================================  ==============  ==============
ir, VDD                                  4.75% (33.3 mV)  1.85% (12.9 mV)
ir, VSS                                  4.29% (30.0 mV)  1.85% (13.0 mV)
lvs                                      1 short         pass, 7 of 7
routing                                  pass            pass, 6 of 6
=======================================  ==============  ==============

The limit is 2.0% for the top; with the partition's 0.32% the block's
drop is 2.17% of the 2.4% shared at the workload's power.

The rest stand in ``signoff/pending`` with their figures: the slack and
port skew misses belong to the top's tree (R10), the slew misses to
placement repair buffers on top nets that no later repair saw, the port
buffers to a flow that buffers no port, and levels to the partition's
own open rows. The macros row stays until the top is placed again on
the hand-off abstract.

Flat timing of the final databases in all four modes (``make
timing-flat``, extracted parasitics of both levels) gave the same
picture as R10 in every mode:

=========  ======  ============  ===========  ============  ===========
Mode       Corner  setup WNS     setup TNS    hold WNS      hold TNS
=========  ======  ============  ===========  ============  ===========
func       SS      -69.9 ps      -5,346 ps    -95.3 ps      -7,039 ps
shift      SS      +362.9 ps     0            -17.8 ps      -64.5 ps
capture    SS      -69.9 ps      -5,346 ps    -95.3 ps      -7,039 ps
mbist      SS      -69.9 ps      -5,346 ps    -95.3 ps      -7,039 ps
func       FF      +262.4 ps     0            -77.4 ps      -11,175 ps
shift      FF      +531.1 ps     0            -14.2 ps      -43.7 ps
capture    FF      +262.4 ps     0            -77.4 ps      -11,175 ps
mbist      FF      +262.4 ps     0            -77.4 ps      -11,175 ps
=========  ======  ============  ===========  ============  ===========

Insertion is 746.0 ps at SS and 489.7 ps at FF, skew 360.7 ps and
243.8 ps, in every mode but shift (328.6 ps and 227.3 ps). The scan
shift through all 40 chains (``make shift-sim``) and the BIST through
the TAP with three injected faults (``make bist-gate``) passed on the
final netlists of both levels. Excerpts: ``excerpts/r11_*``.
