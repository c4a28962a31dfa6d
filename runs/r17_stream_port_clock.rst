.. ======================================================================
.. r17_stream_port_clock.rst
.. Stream port registers clocked toward the spine's point
.. ======================================================================

R17: stream port registers clocked toward the spine
===================================================

The chip's spine clocks the host-interface neighbour 600 ps after the
engine's ``clk`` pin at SS. The top's tree balances its registers to the
middle of the partitions' register window, about 500 ps (SS, late), so
``make ports-600ps`` misses input setup and output hold (R16, routed:
-97.4 and -70.1 ps). Two things can move the stream registers toward the
neighbour: the whole tree later, up to the 600 ps insertion limit, and
the stream registers later than the rest of the top, within the clock
checks' window of 5% of the period (55.6 ps) around the mean arrival.

The tree stage (``cts_engine.tcl``) now does both:

* a BUFx4 chain at the trunk's root delays every sink, one buffer at a
  time, as long as the partitions' latest register (pin arrival plus the
  view's longest tree path, derated) stays under 590 ps at SS;
* the registers that drive the stream outputs, found as the start points
  of the fan-in of the ``s_axis_*`` and ``m_axis_*`` outputs (267
  registers, none behind a clock gate), hang on a branch of their own
  that is balanced after the others, 35 ps after the top's mean at SS,
  and gives back delay buffers while its latest register passes 590 ps.

The registers behind the stream inputs stay with the rest of the top.
The specification's input budget lets data change at the mean arrival
(0 ps minimum), so a later capture draws hold buffers that cost at least
the same setup against the neighbour. A first version moved them as well
(818 registers, commit 8ea3e3d): hold repair put up to ten BUFx2 on
``s_axis_tdata`` inputs, and input setup against the neighbour fell from
-84.8 to -113.6 ps while the stage's own setup against the specification
went to -65.2 ps.

1. Runs
-------

Every run started from the same inputs of the main build of commit
c80b1a7: the top's scan-stitched database and the partition's
clock-tree views and database. The reference is main's ``cts_engine.tcl``
on those inputs. Each tree stage ran with ``make -o place-top cts-top
FLOW_CORES=2`` in a build folder of its own (the reference by the same
command line on a copy of main's script). On each 4_cts.odb, ``make
ports-600ps PORTS_DB=...``, ``make timing-clock TIMING_TOP_STAGE=cts
TIMING_PARTITION_STAGE=cts`` (both levels at the tree stage, estimated
wires) and a session that lists the stream registers' arrivals and the
worst internal paths at them were run.

``ports-600ps`` read the engine's clock 131 ps early on an unrouted
database, because the clock nets got no wire estimate (mean arrival
344.6 against 475.7 ps at SS on the reference, input setup -216.7 against
-84.8 ps). It now propagates the clocks and sets the tree stage's M5
clock wire before the estimate (commit 7507881). Figures below are from
the corrected check.

2. Results
----------

The table compares the reference tree, the first version (every stream
register later) and the present one (output registers later). Arrivals
are the late SS and early FF figures at the registers' clock pins, the
mean is the clock checks' own (midway between early and late).

==========================================  ==========  ==========  ==========
Figure, tree stage                          reference   all stream  outputs
==========================================  ==========  ==========  ==========
trunk delay buffers                         0           1           1
top mean arrival, SS / FF (ps)              475.7 /     516.7 /     511.6 /
                                            291.2       310.7       306.8
moved registers, SS late mean (max) (ps)    513.2       586.8       570.8
                                            (517.2)     (600.0)     (592.7)
moved registers, FF early mean (ps)         273.5       310.7       305.3
ports-600ps input setup at SS (ps)          -84.8       -113.6      -46.3
ports-600ps input hold at FF (ps)           +112.4      +83.9       +89.9
ports-600ps output setup at SS (ps)         +484.6      +415.1      +413.7
ports-600ps output hold at FF (ps)          -49.0       -11.9       -8.5
flat insertion max at SS (ps)               527.3       600.0       592.7
flat skew at SS (ps)                        172.6       206.2       198.9
flat setup / hold WNS at SS (ps)            -64.5 /     -52.0 /     -75.9 /
                                            -15.2       -12.4       +10.4
flat insertion max / skew at FF (ps)        337.4 /     371.8 /     366.3 /
                                            107.5       122.6       117.1
flat setup / hold WNS at FF (ps)            +226.6 /    +224.6 /    +225.5 /
                                            -1.3        +2.5        +5.8
stage setup WNS, own constraints (ps)       +3.0        -65.2       +0.4
hold buffers at the stage                   1,983       1,840       2,765
==========================================  ==========  ==========  ==========

The reference column's moved registers are the 267 output registers in
place. An intermediate run of the present version without the give-back
step put the output registers at 597.3 ps (SS, late, mean) and 619.1 ps
latest, output hold at +5.1 ps and input setup at -45.4 ps, which breaks
the insertion limit and, at about 77 ps from the mean, the clock checks'
window.

The corrected check on the present version reads::

    engine mean arrival: slow 511.6 ps, fast 306.8 ps; neighbour: slow 600.0 ps, fast 359.9 ps
    stream from setup at slow: slack -46.3 ps
    stream from hold at fast: slack 89.9 ps
    stream to setup at slow: slack 413.7 ps
    stream to hold at fast: slack -8.5 ps

The input miss is one path, ``m_axis_tready`` to
``u_egress.beats_built[10]`` through eleven cells (454 ps at SS), whose
register stays on the mean. The output miss is the shortest output path,
``u_egress.u_output.out_data[35]`` to ``m_axis_tdata[35]`` (54 ps at FF
from the clock pin).

3. Internal paths
-----------------

The worst internal paths at the output registers, in the stage's own
constraints with the tree's arrivals, are listed below. They start or end
at one of the 267 registers and at no port.

==========================================  ==========  ==========
Worst slack (ps)                            reference   outputs
==========================================  ==========  ==========
from an output register, setup at SS        +521.8      +444.5
from an output register, hold at FF         +12.0       +12.3
to an output register, setup at SS          +132.4      +102.1
to an output register, hold at FF           +12.0       +12.0
==========================================  ==========  ==========

Launch paths (``out_valid`` to ``beats_built``) can give up several
hundred ps. The capture paths (``u_bank_crossbar`` valid to
``u_ingress.u_input.in_ready``) keep about 100 ps. Hold is repaired to
the stage's 12 ps margin, which cost 782 hold buffers more than the
reference, mostly between the egress queue and the output registers and
on their scan paths. With every stream register moved, the worst launch
path fell from +111.9 to +54.8 ps (``u_ingress.u_input.out_data`` to the
dispatcher).

4. Conclusion and open items
----------------------------

Within the 600 ps insertion limit and the port-register window, the tree
alone brings the stream ports to -46.3 ps input setup and -8.5 ps output
hold against the neighbour at the tree stage. The input side cannot be
closed by the clock: its register may move no later than the mean. The
``m_axis_tready`` path to the egress beat counter must become about
50 ps faster, or be timed against the spine's point in the
implementation constraints so that repair speeds it up. The output side
needs about 10 ps more delay on the shortest output paths, which have
over 400 ps of setup to spare. Neither was tried.

Not checked: the routed top. In R16 the routed mean arrival came within
5 ps of the tree stage's estimate, but a shift of the routed tree moves
both stream figures by as much. The TT corner, the scan, capture and BIST modes, and the
sign-off ``clocks`` check (the port-register window is estimated above
from the arrivals: 52.9 ps at SS and 31.7 ps at FF for the latest output
register) were not run. Flat timing used estimated wires at both levels,
and 3,468 partition drivers had none. The flat setup miss is the top's
reset pipeline into the partitions, as in the reference, 11.4 ps worse.
The flat skew fails in every run, since the partitions' own registers
spread over 153 ps.

The tree stage of commit 2fc5d20 is kept apart from the flow. The top
of runs R18 and R19 was already routed on the flow's own tree, and the
change trades 782 hold buffers, 26 ps of skew and 7 ps of insertion
margin for a partial fix of the stream ports. It goes into the flow
together with the ``m_axis_tready`` path and the output-path delay,
once both are tried.
