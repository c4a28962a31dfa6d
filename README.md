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
stages (R15). After the second, a setup repair round, its sign-off run
ended SIGNOFF FAIL with 25 checks passing: setup misses by 3.5 ps at SS
on three endpoints (15.2 ps on seven after the first stage), and
structure is open on the listed `test_mode` row. The top
was placed and routed again on the finished partition's hand-off
abstract and views, with a clock trunk of its own up the spine and its
branches balanced to the partitions' registers (R16). The top's sign-off run
ended SIGNOFF FAIL with 23 checks passing: its macros, clocks and port
buffer items now pass and ask for their pending rows to go, and slack,
slew and `levels` stay open. Flat timing of the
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
| Partition setup after routing, every mode, SS/TT/FF | not negative | -3.5 ps at SS in func, capture and mbist, 3 endpoints from `pnl_valid` (miss; -15.2 ps after the first ECO stage; R09: +8.1 ps) | partition `signoff run`, R15 |
| Partition hold after routing, every mode | not negative | +11.0 ps (worst, FF) | partition `signoff run`, R15 |
| Partition DRC, LVS, equivalence, gate-level bench, electrical, clocks | clean | pass (drc, lvs, equiv, rtl, gatesim 24 of 24, electrical, clocks) | partition `signoff run`, R15 |
| Top setup and hold, its own timing (partitions by their Liberty), every mode | not negative | setup -23.2 ps at SS (14 endpoints), hold -0.9 ps at FF (3 endpoints) (miss; R11: -34.3 and -30.6 ps) | top `signoff run`, R16 |
| Top power at the workload | (none) | 211.8 mW, partitions included | top `signoff run`, R16 |
| Partition power and static IR drop | 0.4% | 39.3 mW, 0.32% | partition `signoff run`, R09 |
| Mutants at the partition level | at least 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20, after checks of a near-midpoint FMA rounding, EXTEST latency and a stuck SRAM cell found by the BIST (23 in R09); the survivors are listed in the test description, where the four of the panel loading order are believed unreachable, with their proof undecided | partition `signoff --only mutants` |
| Partition detailed routing | no violation | 0 after 5 iterations, 2 h 2 min on 8 threads | R09 |
| SLVT share of instances | at most 32% | 14.1% (partition), 12.2% (top), 13.7% (block), fill and taps left out | `make final-checks` on the final databases |
| Scan chains, every chain of 40 | at most 105% of the mean | 106.2% (top chains, miss); 103.8% from the synthesis flop counts since the response registers moved into the partitions, not yet stitched | `make chain-list` on the final netlists (R14), `check_floorplan.py` |
| Scan shift through every chain | all 40 shift | 40 of 40 on the final netlists (zero delay); 40 of 40 with SS cell delays on the scan path (Icarus, no wire delays) | `make shift-sim`, `make sdf-shift`, R14 |
| Partition scan outputs gated by scan_en | all 8 | 8 of 8 on the routed partition | `check_out_gate.py` |
| Memory BIST through the TAP, 25 macros, 1.111 ns clock | pass, and flag a faulty macro | pass at gate level (zero delay) on the final netlists, a stuck cell in each of the 25 macros flagged alone; 25 on the RTL; not run with SDF | `make bist-gate`, `make mbist-fault`, R14 |
| No unknown control output after reset | none | none on the RTL and on the final netlists of both levels, 432 clock-gate enables known | `make xprop`, `make xprop-netlist` on the final netlists, R14 |
| Protocol models | no error in under 5 minutes each | 1.99 M and 1.21 M states, no error | `make model` |
| Clock insertion inside the partition | 300 ps of the 600 ps budget | mean 294 ps, skew 77 ps at SS; latest 353 ps (miss by 53 ps) | partition `signoff run`, R09 |
| Clock insertion, pin to flop, whole block | at most 600 ps, skew within 100 ps | 520.9 ps and 149.2 ps at SS, 334.1 ps and 99.6 ps at FF (skew at SS a miss; R11: 746 and 361 ps) | `make timing-flat` on the final databases, R16 |
| Flat timing, whole block, every mode | not negative | setup -23.2 ps at SS in func, capture and mbist (the top's own ingress and crossbar paths); hold +0.4 ps at SS and -0.9 ps at FF; shift setup +376.4 ps, shift hold +5.5 ps at SS and -0.9 ps at FF (miss; R11: -69.9 and -95.3 ps) | `make timing-flat` on the final databases, R16 |
| Static IR drop, top | 2.0% (2.4% with the partition's) | 1.86% (worst rail) on the rebuilt top; 2.16% summed with the partition's 0.30%, 2.70% at 1.25 times the power against 3.0% | top `signoff run` and `make ir-sum`, R16 |
| Routing, DRC, LVS | clean | both levels routed without router violation; DRC and LVS pass at both levels | partition R15, top R16 |
| Stream ports against a neighbour clocked 600 ps after the pin (DR-14) | not negative | input setup -97.4 ps at SS, output hold -70.1 ps at FF, with the engine's registers at 452.3 ps against the neighbour's 600 ps (miss; R10: -1.9 ps) | `make ports-600ps` on the routed top, R16 |
| Channels between the partitions | at most 12 um | 11.83 um (R10: 12.94 um) | `make final-checks`, R16 |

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

* Specification, interface, design review (DR-01 to DR-17), test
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
  reset, the partitions' wrapper outputs and the BIST status).

Also closed, in runs R13 to R16:

* The partition's electrical and clock-slew misses and its 105
  unbuffered ports, by a scripted ECO stage on its routed database
  (`make eco-partition`, R15), which its sign-off run then passed.
* The top's macros check: the top is built on the finished partition's
  hand-off abstract and views (R16).
* The top's 36 unbuffered ports: every signal port gets a buffer at
  placement (R16).
* The whole block's insertion delay: 520.9 ps at SS and 334.1 ps at FF
  against 600 ps, with a clock trunk of the top's own up the spine and
  its branches balanced to the partitions' registers (R16).
* Channels between the partitions: 11.83 um, the die's rounding now in
  its north margin (R16).
* Port-register skew at the top, which the `clocks` check now passes
  (R11: 70.5 ps against 55.6 ps).
* The top's IR drop on the rebuilt top: 1.86% against 2.0%, 2.16%
  summed with the partition's against 2.4% (`make ir-sum`, R16).
* A BIST request held through a core reset: the test of a core reset in
  mid-BIST, as first written, failed on the RTL before the change and
  passes after it, with the clear-then-set that the interface now gives.
* The BIST done flags are registered ahead of their synchronizer, and
  the crossing entries name a synchronizer (not yet checked by sign-off
  on a layout of the new RTL).
* A fresh review of the changed partition interface (DR-16, DR-17): the
  response inputs got their own 650 ps budget, and the specification's
  unit table was corrected.
* The partition's pre-route stages for its next build (R13, estimated at
  the tree stage): a port-buffer stage, a scan-enable tree under its
  slew limit in the constraints, a clock tree whose latest register is
  at 320.5 ps.
* Mutants: 27 of 30 and 19 of 20 at the top with new checks; the
  survivors that remain are listed with reasons in the test description.

Open, each with its figure in `signoff/pending` or above:

* The partition's setup: -3.5 ps at SS on three endpoints after the
  setup round (`make eco-setup-partition`), whose own extraction read
  +10.4 ps. A round with a larger margin and no hold repair takes about
  three hours and was not run. The top's `levels` check stays open with
  it, and the top was finished on the partition of the first stage.
* The top's own timing: setup -23.2 ps at SS on 14 endpoints (ingress
  panel outputs, bank 3 crossbar queue) and hold -0.9 ps at FF on three
  descriptor-table address pins, and 39 pins over the slew limit (placement
  repair buffers, and the TAP register's `trst_n` tree at TT and FF). They
  need a scripted ECO on the routed top.
* Whole-block skew: 149.2 ps at SS against 100, from the partitions' own
  registers (about 140 ps spread at SS). The partition's new tree (R13)
  is estimated at 66 ps and is not yet routed.
* Stream ports against the chip's 600 ps clock (DR-14): input setup
  -97.4 ps and output hold -70.1 ps, because the engine's registers now
  arrive at 452 ps, not near the neighbour's 600 ps. Moving the whole
  tree about 80 ps later stays within the 600 ps cap and would bring both
  near zero; it was not tried.
* Partition clock tree: 353 ps against its 300 ps share in the routed
  partition (R09); 320.5 ps estimated for the next build (R13).
* Scan balance: top chains at 106.2% of the 40-chain mean, against 105%
  (R16, RTL of 0dd5cfe). The crossbar's response registers now sit in
  the partitions, which brings the top to 7,131 flops and each partition
  to 6,807 at synthesis (103.8%), to be confirmed by the next scan
  stitch of both levels.
* `make signoff` has targets for every step but has not yet been run in
  one go from a clean checkout; the runs above were made stage by stage.
  The partition's ECO stage alone took 3 h 12 min on 4 threads.
* Both levels must be built again from the RTL of commit 2941335, with
  the partition's new pre-route stages; every layout figure above comes
  from the RTL of commit 0dd5cfe. The TAP departs from IEEE 1149.1 where
  the test access description says so.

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
`make model` also needs Rumur (Debian package `rumur`), and `make proof`
SymbiYosys with ABC; CI runs neither.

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
`model/workloads.py`), `make proof` (the panel loading order proof, at
present undecided).
