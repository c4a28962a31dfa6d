# sptrsv_engine

`sptrsv_engine` is the FP32 supernodal sparse triangular-solve engine of a
circuit-simulation accelerator, built in ASAP7 for 900 MHz at the slow
corner. Four identical hardened `solve_partition` copies sit at the corners
around a spine that holds the ingress decoder, the dispatcher, the bank
crossbar, four SEC-DED x/b banks, the egress streamer, the TAP and the top
memory BIST. Panels arrive on a 256-bit AXI4-Stream, each partition solves
one supernode on two FMA lanes while it loads the next, and x leaves on a
second 256-bit stream. The design has full scan in 40 chains, 1500-style
partition wrappers and March C- BIST on all 25 SRAM macros.

![routed block: four partitions at the corners, banks upright in the spine, macros in orange, cell density in blue](runs/top_routed.png)

The design is **not signed off**. Both levels are routed without router
violations and finished to GDS, and each has had full `signoff run`s.
The partition was mended on its routed database by two scripted ECO
stages (R15): after the first, its sign-off run passed electrical and
clocks and missed only setup, by 15.2 ps at SS on seven endpoints, and
the structure row of `test_mode`; the second, a setup repair round, had
not finished its detailed route when these figures were taken. The top
was placed and routed again on the finished partition's hand-off
abstract and views, with a clock trunk of its own up the spine and its
branches balanced to the partitions' registers (R16). Flat timing of the
whole block in func at SS went from -69.9 ps setup, -95.3 ps hold, 746 ps
insertion and 361 ps skew (R11) to -23.2 ps, +0.4 ps, 520.9 ps and
149.2 ps (R16). Each miss stands in `signoff/pending` with its figure and
run.

The runs R15 and R16 were made on the RTL of commit 0dd5cfe with the
flow and checks of commit 65a57b1; their sign-off runs read the
configuration of commit 345422d, the last before the RTL changes below.
Figures of earlier runs come from the commits named in `runs/`.

## RTL freeze

The RTL was frozen at commit 0dd5cfe, and the layouts of every run so
far are built from it. Five changes followed, each for a finding of
those runs, and the freeze point moves to commit 2941335, which holds
them all: the BIST done flags are registered in `clk` ahead of the TCK
synchronizer; the partition's copy of the BIST request has no reset, so
that a request held through a core reset restarts no engine; the
partition's unused `test_mode` port is removed; `dsp_desc` carries only
the 30 bits that the partition reads; and each partition's crossbar
response register moved into the partition, which brings the chains to
103.8% of the mean at synthesis. The bench passes at both levels on that
RTL. Both levels must now be built again from it, which has not been
done.

## Targets and results

The table gives each target of the specification against what was measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained solve rate, w = 16, h = 72 | at least 7,400 FMAs per 1,000 cycles | 7,726 | `bench test=workload` |
| `s_axis_tready` in the workload's steady state | at least 95% | 99.6% (6,288 of 6,312 cycles) | `bench test=workload` |
| Column recurrence | at most 8 cycles | 7 cycles, held by assertions | `supernode_sequencer` |
| Bank accumulate, acceptance to written word | at most 8 cycles | 8 cycles, held by an assertion | `xb_bank` |
| Bench runs on the RTL | all pass | 12 of 12 | `signoff --only bench`, both levels |
| Line and branch coverage of the RTL | at least 90% each | 99.1% of lines, 97.5% of branches | `signoff --only coverage`, top (in CI) |
| Mutants over all modules | at least 26 of 30 | 27 of 30 | `signoff --only mutants`, top |
| Mutants in control logic | at least 14 of 20 | 19 of 20 | `signoff --only mutants`, top |
| Cells at synthesis, partition and top | at most 1.5 times the limits' `cells` (78,000 and 54,000) | 40,569 and 43,758 | `synth_stat.txt`, size check of R09 and R12 |
| Partition starting utilization | 54% | 53.6% | `check_floorplan.py` |
| Partition setup after routing, every mode, SS/TT/FF | not negative | +8.1 ps (worst, SS, func, capture and mbist) | partition `signoff run`, R09 |
| Partition hold after routing, every mode | not negative | +5.9 ps (worst, FF) | partition `signoff run`, R09 |
| Partition DRC, LVS, equivalence, gate-level bench | clean | pass (drc, lvs, equiv, rtl, gatesim 24 of 24) | partition `signoff run`, R09 |
| Top setup and hold, its own timing (partitions by their Liberty), every mode | not negative | setup -34.3 ps at SS, hold -30.6 ps at FF (miss) | top `signoff run`, R11 and R12 |
| Top power at the workload | (none) | 212.2 mW, partitions included | top `signoff run`, R11 |
| Partition power and static IR drop | 0.4% | 39.3 mW, 0.32% | partition `signoff run`, R09 |
| Mutants at the partition level | at least 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20, after checks of a near-midpoint FMA rounding, EXTEST latency and a stuck SRAM cell found by the BIST (23 in R09); the survivors are listed in the test description | partition `signoff --only mutants` |
| Partition detailed routing | no violation | 0 after 5 iterations, 2 h 2 min on 8 threads | R09 |
| SLVT share of instances | at most 32% | 14.1% (partition), 12.2% (top), 13.7% (block), fill and taps left out | `make final-checks` on the final databases |
| Scan chains, every chain of 40 | at most 105% of the mean | 106.2% (top chains, miss); 103.8% from the synthesis flop counts since the response registers moved into the partitions, not yet stitched | `make chain-list` on the final netlists (R14), `check_floorplan.py` |
| Scan shift through every chain | all 40 shift | 40 of 40 on the final netlists (zero delay); 40 of 40 with SS cell delays on the scan path (Icarus, no wire delays) | `make shift-sim`, `make sdf-shift`, R14 |
| Partition scan outputs gated by scan_en | all 8 | 8 of 8 on the routed partition | `check_out_gate.py` |
| Memory BIST through the TAP, 25 macros, 1.111 ns clock | pass, and flag a faulty macro | pass at gate level (zero delay) on the final netlists, a stuck cell in each of the 25 macros flagged alone; 25 on the RTL; not run with SDF | `make bist-gate`, `make mbist-fault`, R14 |
| No unknown control output after reset | none | none on the RTL and on the final netlists of both levels, 432 clock-gate enables known | `make xprop`, `make xprop-netlist` on the final netlists, R14 |
| Protocol models | no error in under 5 minutes each | 1.99 M and 1.21 M states, no error | `make model` |
| Clock insertion inside the partition | 300 ps of the 600 ps budget | mean 294 ps, skew 77 ps at SS; latest 353 ps (miss by 53 ps) | partition `signoff run`, R09 |
| Clock insertion, pin to flop, whole block | at most 600 ps, skew within 100 ps | 746 ps and 361 ps at SS, 490 ps and 244 ps at FF, latest at the bank 0 SRAM (miss) | `make timing-flat` on the final databases with extracted parasitics, R11 |
| Flat timing, whole block, every mode | not negative | setup -69.9 ps at SS in func, capture and mbist (crossbar to a partition's update unit); hold -95.3 ps at SS and -77.4 ps at FF in those modes, -17.8 and -14.2 ps in shift (miss) | `make timing-flat` on the final databases, R11 |
| Static IR drop, top | 2.0% (2.4% with the partition's) | 4.75% on the first mesh (R11); 1.85% on the present one (R12, power and IR run again with the partition's report in place), 2.17% with the partition's 0.32% | top `signoff run`, `make ir-sum` |
| Routing, DRC, LVS | clean | both levels routed without router violation; DRC and LVS pass at both levels (the top's LVS since its new mesh) | R09, R11, R12 |
| Stream ports against a neighbour clocked 600 ps after the pin (DR-14) | not negative | setup +41.5 ps in, +429.2 ps out; hold -1.9 ps out at FF (miss) | `make ports-600ps` on the routed top, R10 |
| Channels between the partitions | at most 12 um | 12.94 um (miss) | `make final-checks` |

The planned size is corrected to the first synthesis: about 40,600 cells
per partition and 43,750 at the top, about 206,000 in all (4 x 40,569 +
43,758 = 206,034). The first estimate was 26,000, 18,000 and 122,000, so
the partition came out 1.56 times its estimate, the top 2.43 times and
the block 1.69 times. `LANES` stays at 2. One lane per partition would
save about 7,200 cells in each partition, but it halves the FMA rate to
at most 4,000 per 1,000 cycles, below the locked 7,400. The cells of each
unit and the reason for each large one are given in the specification,
section 3.4 (`make unit-cells`).

## Closed and open

Closed:

* Specification, interface, design review (DR-01 to DR-15), test
  description, integration notes and the test access description
  (chains, lockup latches, wrapper and TAP registers, BIST procedure) in
  `doc/`.
* Murphi models, reference model, workload generator and the twelve-run
  self-checking bench, passing at both levels, with coverage above 90%
  checked by `signoff` in CI.
* The full RTL at size, frozen.
* Constraints by mode for both levels; synthesis, floorplan, power grid,
  scan insertion, placement, clock tree and routing of both levels; the
  partition's GDS and hand-off views (`make handoff-partition`: LEF,
  Liberty at SS and FF, netlist, constraints, GDS).
* The scan outputs' half-cycle miss: each partition chain's lockup latch
  now drives `scan_out` through an AND with `scan_en`, so the port is
  constant outside shift, where the 10 ns period times it.
* The four-state unknowns on the netlist: Icarus pessimism on an arbiter
  pointer whose reset synthesis folded into its own feedback, in a
  netlist older than the crossbar rework; the current netlists pass.

Also closed, since R11:

* Hand-off views of both levels (`make handoff`): GDS, abstract LEF with
  the top's M8 and M9 mesh as supply pins, Liberty at SS, TT and FF with
  the clock latency at `clk`, netlist, SPEF and SDC for each mode, written
  from the present final databases (`runs/excerpts/handoff_views.txt`).
* A full `signoff run` at each level (partition R09, top R11 and R12),
  and flat timing of the final databases in all four modes at SS and FF
  (`make timing-flat`).
* The project checks on the final netlists and databases: scan shift
  through all 40 chains, BIST through the TAP with faults, the
  four-state run, Vt mix and floorplan checks (`make shift-sim
  bist-gate xprop-netlist final-checks`).
* The top's LVS short: the core grid's edge straps ran through the two
  south partitions' margins, which their abstracts leave open. The power
  grid stage now blocks the partitions while pdngen runs.
* The top's IR drop: 4.75% on one M8/M9 strap per bump pitch, 1.85% on
  an M8 mesh at 12.5 um with four M9 straps under each 16 um pad (a
  project assumption: the specification gives the pitch alone). The
  mesh is laid on the routed top by `make grid-top`.
* The partition's `test_mode` input, which nothing read: the port is
  removed, because the WIR sets each copy's test mode and `scan_en`
  drives the clock gates' test enable. The block pin stays for the
  chip's test controller and is listed as read by nothing.
* Descriptor bits 28 to 61, which the partition never read, so that
  synthesis removed their 34 boundary cells: `dsp_desc` now carries the
  message kind and the descriptor's first, width and height (30 bits),
  and all 30 of its boundary cells survive synthesis. The level stays
  in the dispatcher.
* The top's crossings, listed in its configuration (synchronizers, the
  reset, the partitions' wrapper outputs, and the BIST status, which is
  listed as other with its reason).

Open, each with its figure in `signoff/pending` or above:

* Whole-block clock tree: 746 ps of insertion and 361 ps of skew at SS
  on the final databases, because the top's tree delays its own
  registers and the bank SRAMs behind delay buffers to meet the
  partitions' internal latency. Flat timing misses setup by 70 ps and
  hold by 95 ps; the top's own timing, which reads the partition's
  Liberty, sees -34.3 ps and -30.6 ps, and port skew 70.5 ps against
  55.6. The top must be placed and routed again with a reworked tree,
  on the partition's hand-off abstract (the macros check still fails on
  the clock-tree abstract that R10 used).
* The partition's sign-off misses: clock slew at TT (28 pins at 76 ps against 60),
  scan enable slew (80 pins at 0.458 ns against 0.32 ns) and 105
  unbuffered input ports, for an ECO on the routed partition.
* The top's electrical misses: 5 nets over the slew limit and 36
  unbuffered ports.
* Partition clock tree: 353 ps against its 300 ps share.
* Scan balance: top chains at 106.2% of the 40-chain mean, against 105%
  (R05). The crossbar's response registers now sit in the partitions,
  which brings the top to 7,131 flops and each partition to 6,807 at
  synthesis (103.8%), to be confirmed by the next scan stitch of both
  levels.
* Channels between the partitions: 12.94 um against 12.
* Stream ports against the chip's 600 ps clock (DR-14): hold -1.9 ps.
* `make signoff` has targets for every step but has not yet been run in
  one go from a clean checkout; the runs above were made stage by stage.
* Five RTL changes were made after the runs above, each for a finding
  of those runs: the BIST done flags are ANDed into a `clk` register
  ahead of the TCK synchronizer; the partition's copy of the BIST run
  request has no reset, so that a request held through a core reset
  restarts no engine; the partition's unused `test_mode` port is
  removed; `dsp_desc` carries only the 30 bits that the partition reads;
  and each partition's crossbar response register moved into the
  partition. The routed databases of the runs above predate them, so
  both levels must be built again. The TAP departs from IEEE 1149.1
  where the test access description says so.

## Layout of the repository

The folders are listed below.

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level bench and own simulation models |
| `model/` | reference model, workload generator, Murphi protocol models |
| `tests/` | unit tests, generated bench cases (`tests/cases/`), check inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the project's own Tcl stages |
| `scripts/` | CI driver and project checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, test description |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
KLayout, Verilator 5, Icarus Verilog 13, Python 3 and GNU Make.
`make model` also needs Rumur (Debian package `rumur`), which CI does not
run.

## Tests

The test command is `bash .ci/run`, which runs `make ci`. It runs the
function checks of `signoff` at both levels (lock, design, bench, and
mutants at the top), the arithmetic unit tests, the BIST fault script, the
four-state reset run, the partition's flow through global placement with
its constraint and floorplan checks, and `signoff run --early` at both
levels. It ends with a line `N passed, N failed`.

Other targets: `make handoff`, `make unit-cells`, `make model`, `make
place-partition`, `make place-top`, `make check-chains`, `make
shift-sim-partition`, `make cases` (regenerates `tests/cases/` from
`model/workloads.py`).
