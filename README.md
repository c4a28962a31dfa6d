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

**The present RTL freeze is commit 91705fd.** It mends two faults of
release 1.0: the dispatcher started a supernode one level early at a
solve's first opening of the level barrier, and the TAP cleared the
BIST run request one TCK edge after entering Test-Logic-Reset. The
constraints (commit eae9e63) now time `scan_en` in shift mode at both
levels, where release 1.0 held it by case analysis in every sign-off
mode. On this freeze both levels are signed off. The partition, built
from an empty build folder in run R37, gives **SIGNOFF PASS**, 27
checks with `lock` (setup +38.0 ps, hold +2.9 ps at FF, IR 0.292%).
The top, laid out in R37 and taken through its rounds after the route
in R38 and R39, gives **SIGNOFF PASS**, 29 checks (R39, try 2, flow of
commit e48d78a: setup +21.8 ps, hold +3.3 ps at FF, IR 1.812%, 205.3
mW). Flat timing of the whole block passes in all eight runs (setup
+21.8 ps at SS, hold +3.3 ps at FF), and the project checks of the
final databases pass, as does the IR sum (2.105%) (R39). The hand-off
views of both levels were written again from these databases (R39).
These layouts were not built by one `make signoff` from an empty build
folder (see Open).

**Release 1.0 is commit 89244c7, tagged `v1.0`.** On that commit one
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout gives
**SIGNOFF PASS with the release bars at both levels**, and every project
check of the make passes (run R33). Its RTL (commit 2941335) has the two
faults above and its constraints leave `scan_en` untimed, so its
figures hold for that RTL and those constraints only. The make did not
start from an empty build folder, and a make from an empty build folder
has still not run in one go (see Open).

The figures below come from R37 (partition) and R39 (top and whole
block) on the present freeze, unless a row names another run.
Release 1.0's figures (RTL 2941335, runs R30, R31 and R33) are kept in
brackets where a row compares them. `signoff/pending` is empty. The
other open items are listed under Closed and open.

Figures of earlier runs come from the commits named in `runs/`.

## RTL freeze

The RTL is frozen at commit 91705fd. Against release 1.0's freeze at
2941335 it changes two things: the dispatcher compares each waiting
slot's level with the level in force in the same cycle, so no
supernode starts ahead of its level's barrier, and the TAP clears the
BIST run request and loads IDCODE at the TCK edge that enters
Test-Logic-Reset. The bench tests `workload` and `mbist_reset` fail on
release 1.0's RTL and pass on this one (R37 record, section 1).

The freeze at 2941335 held five changes to the
earlier freeze at 0dd5cfe, each for a finding of the runs on it: the
BIST done flags are registered in `clk` ahead of the TCK synchronizer;
the partition's copy of the BIST request has no reset, so that a request
held through a core reset restarts no engine; the partition's unused
`test_mode` port is removed; `dsp_desc` carries only the 30 bits that
the partition reads; and each partition's crossbar response register
moved into the partition, which brings the longest scan chain to 103.8%
of the mean.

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
| Partition setup after routing, every mode, SS/TT/FF | not negative | +38.0 ps (worst mode and corner), built from an empty build folder (R30, RTL 2941335: +41.9 ps) | partition `signoff run`, R37 |
| Partition hold after routing, every mode | not negative | +2.9 ps (worst, FF, shift, with `scan_en` timed; R30: +0.5 ps) | partition `signoff run`, R37 |
| Partition DRC, LVS, equivalence, gate-level bench, electrical, clocks | clean | SIGNOFF PASS, 27 checks with `lock`: routing, drc, LVS, equiv, rtl, gatesim 24 of 24, electrical, structure and clocks pass | partition `signoff run`, R37 |
| Top setup and hold, its own timing (partitions by their Liberty), every mode | not negative | setup +21.8 ps, hold +3.3 ps at FF (+21.2 ps at SS), after the swap round, one hold buffer and 17 Vt swaps of the Vt hold round (R31, RTL 2941335: +26.4 and +1.8 ps) | top `signoff run`, R39 |
| Top power at the workload | (none) | 205.3 mW, each partition counted by its own run (R31: 215.1 mW) | top `signoff run`, R39 |
| Partition power and static IR drop | 0.4% | 38.1 mW, VDD 0.292%, VSS 0.274% (R30: 40.1 mW, 0.333% and 0.330%) | partition `signoff run`, R37 |
| Mutants at the partition level | at least 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20, after checks of a near-midpoint FMA rounding, EXTEST latency and a stuck SRAM cell found by the BIST (23 in R09); the survivors are listed in the test description, where the conditions of the four of the panel loading order are proved never to occur behind a spine that keeps the proof's rules (`make proof`) | partition `signoff --only mutants` |
| Partition detailed routing | no violation | 0 after the route (2,548 s, 7 passes on 12 threads), the ECO rounds and the 19 nets of the IR round, with no full reroute | `make eco-ir-partition` and sign-off routing check, R37 |
| SLVT share of instances | at most 32% | 12.1% (partition), 11.6% (top), 12.0% (block), fill and taps left out (R30 and R31: 12.1%, 12.4%, 12.1%) | `make final-checks` on the final databases, R37 and R39 |
| Scan chains, every chain of 40 | at most 105% of the mean | 103.8% (top chains of 891 and 892 cells, partition chains of 850 and 851, mean 859.0) | `make check-chains` and `make chain-list` on the final netlists, R37 and R39 |
| Scan shift through every chain | all 40 shift | 40 of 40 on the final netlists of R37 and R39 at zero delay (R39); on those of R30 and R31 also with SS and with FF cell delays on the scan path from SDF of the final extraction (R34), and on those of R25 and R26 with SS cell delays (R29); the SDF runs were not made on R37 and R39 | `make shift-sim` (R39), `make sdf-shift` (R34, R29) |
| Partition scan outputs gated by scan_en | all 8 | 8 of 8 on the routed partition | `check_out_gate.py` |
| Memory BIST through the TAP, 25 macros, 1.111 ns clock | pass, and flag a faulty macro | pass at gate level (zero delay) on the final netlists of R37 and R39, with a stuck cell in bits 15, 23 and 25 each flagged (R39), as on those of R30 and R31 and of R25 and R26; R14 flagged each of the 25 macros alone on the netlists of RTL 0dd5cfe; pass with SS and with FF cell delays from SDF on every cell of the R30 and R31 netlists, 29,409 cycles (R34 at SS, R35 at FF; R32 on R25 and R26), and with SS delays a stuck cell in bit 15 flagged, 0008001 (R35); the SDF runs were not made on R37 and R39 | `make bist-gate` (R39), `make mbist-fault`, R14, `make sdf-bist` (R34, R35, R32), `make sdf-bist-fault` (R35) |
| No unknown control output after reset | none | none on the RTL and on the final netlists of both levels, 772 clock-gate enables known | `make xprop`, `make xprop-netlist` on the final netlists of R37 and R39 (R39) |
| Protocol models | no error in under 5 minutes each | 1.99 M and 1.21 M states, no error | `make model` |
| Clock insertion inside the partition | 300 ps of the 600 ps budget | latest register 270.6 ps (rise) and 282.0 ps (fall) at SS in the routed partition's view (R25: 294.4 ps; R09: 353 ps) | hand-off Liberty of R30 |
| Clock insertion, pin to flop, whole block | at most 600 ps, skew within 100 ps | insertion 584.0 ps at SS and 370.0 ps at FF (with the OCV derates); skew 81.4 ps at SS and 61.0 ps at FF without the derates, 133.0 and 93.2 ps with the late derate at the latest pin and the early one at the earliest (R31: 579.2 ps, 83.9 ps) | `make timing-flat` on the final databases, R37 and R39 |
| Flat timing, whole block, every mode | not negative | setup +21.8 ps at SS, hold +3.3 ps at FF and +20.2 ps at SS, shift included; 8 of 8 runs pass; `scan_en` to 35,130 SE pins, setup +4,815.7 ps at SS, hold +42.1 ps at FF (R31: +26.4 ps and +1.8 ps) | `make timing-flat` on the final databases, R37 and R39 |
| Static IR drop, top | 2.0% (2.4% with the partition's) | VSS 1.812%, VDD 1.609% at 205.3 mW; summed with the partition's 0.292%, 2.105% (2.631% at 1.25 times the power, against 3.0%) (R31: VSS 1.910%) | top `signoff run` and `make ir-sum`, R39 |
| Routing, DRC, LVS | clean | pass at both levels, 0 router violations | `signoff run`, R37 and R39 |
| Stream ports against a neighbour clocked 600 ps after the pin (DR-14) | not negative | input setup +36.6 ps at SS, input hold +85.2 ps at FF, output setup +367.9 ps at SS, output hold +5.3 ps at FF, with the engine's mean arrival at 521.4 ps (SS) and 321.4 ps (FF) against the neighbour's 600.0 and 369.8 ps (R31: +29.0, +92.2, +383.1 and +5.8 ps) | `make ports-600ps-final` on the final top, extracted, R39 |
| Channels between the partitions | at most 12 um | 11.83 um | `make final-checks`, R39 |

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

* The partition's electrical misses and its 105 unbuffered ports, by a
  scripted ECO stage on its routed database (`make eco-partition`,
  R15), and since R18 by the pre-route stages alone. Its clock slew at
  TT passed in R15 and misses on one pin in R18, as listed under Open.
* The top's macros check on the finished partition's hand-off abstract
  (R16). R19 was built on the clock-tree abstract and misses it again,
  as listed under Open.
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

Also closed, in runs R17 to R19 (RTL 2941335):

* Both levels built again from the present RTL freeze, from a clean
  build folder, with the top placed, clocked and routed against the
  partition's clock-tree views while the partition routed (R18, R19).
* The partition's setup: +37.3 ps in its sign-off run without an ECO
  stage, with setup repaired at global route with 15 ps of margin (R15:
  -3.5 ps after two ECO stages). Its pending row is void and goes.
* The partition's structure item: the `test_mode` port is gone and the
  structure check passes with no listed unread input (R18).
* Scan balance: the longest of the 40 chains is 103.8% of the mean
  (`make check-chains`, R18 and R19; R16: 106.2%).
* The top's slew at TT and FF on the `trst_n` tree: no pin over the
  limit at TT or FF (R19; R16: 21 pins).
* Scan shift through all 40 chains on the new final netlists (`make
  shift-sim`, R19).
* The partition bench (`make partition-bench`, in CI): one partition
  driven at its own ports, including LOADs that reach it while the panel
  ahead is still arriving, which the spine never sends. It catches three
  of the four loading-order mutants that the engine bench leaves.
* Stream-port clocking was tried at the top's tree stage (R17): later
  output registers and a later trunk bring the 600 ps check to -46.3 ps
  and -8.5 ps at that stage. The trial is kept apart from the flow.

Also closed, in runs R20 and R21 (RTL 2941335):

* Local ECO rerouting: the ECO rounds route only the nets they change
  and hold every other wire (`check-eco-wires-partition` and
  `check-eco-wires-top` compare the held wiring, with a self-test). A
  round took 9 to 13 min on the partition, against about 3 h before.
* The partition's clock pin at TT: a register left on a branch net
  moves to the nearest register leaf (R20: no pin over 60 ps).
* The top is built on the finished partition's views (R21), and its
  macros check passes on that abstract.
* The top's slew at SS: 1 pin left (R19: 17), with a 30% slew margin at
  global route on the top.
* The power question: R19's 54.4 mW left the partitions out, and the
  full figure is 214.7 mW (R21).
* The partition's clock tree for its next build (commit dcbcf63):
  42.8 ps of estimated skew at its tree stage, against 86.6 ps, by
  balancing the gated branches and moving registers off branch nets.
  Not yet routed.
* Mutant line 181: an inductive proof under the partition's port rules
  (`make proof-held-index`), resting on a 12-cycle gap from a slot's
  last map read to its finish, which `make proof-finish-gap` proves on
  the RTL.

Also closed, in runs R22 to R24 (RTL 2941335):

* The top's own setup, hold and slew: +25.0 ps, +0.7 ps and no pin over
  the limit at sign-off (R24), by a setup round of 43 Vt swaps that
  keeps every wire (`check-eco-wires-top`: 49,235 held nets, 0
  differences), so the top's routing check still passes. R23's full
  round reached +16.2 and +5.4 ps but left 51 routing markers.
* The top's IR drop: VSS 1.9083% with 1.92 um M8 straps, 2.239% summed
  with the partition's (`make ir-sum`).
* Flat hold in every mode at SS and FF, shift included (R23 and R24).
* R20's eleven corner-spacing pairs in the partition, by the new
  routing-violation round.

Also closed, in runs R25 and R26 (RTL 2941335):

* SIGNOFF PASS of each level's `signoff run` on the present databases:
  the partition in R25 (27 checks), the top in R26 (29 checks, one run
  with DRC, LVS, mutants, coverage and `levels`). The clean-checkout
  run that signs the design off is still open.
* The partition's corner-spacing markers: its ECO placement routed
  again in full (`make reroute-partition`), 0 router violations, and
  the routing and drc checks pass (R25).
* Flat setup: +25.0 ps at SS (R24: -5.9 ps). The partition's views give
  each input a scalar setup check made with a BUFx4 at the pin, so the
  top's own timing read +45.9 ps on a path that flat timing failed. The
  top's swap round now also speeds up the drivers of partition input
  pins over 120 ps at SS (363 pins, 394 swapped cells in all), with
  every wire kept (`check-eco-wires-top`: 0 differences).
* The top's Liberty views: the clock latency written at `clk` now runs
  through the partitions (SS 362.4 to 492.0 ps; R24: 170.9 to 492.0 ps,
  where the model wrote only the arrival at the partitions' clock pins).

Also closed, in run R30 (RTL 2941335):

* The partition's IR drop on its own tree: a clock delay buffer that
  legalization had put on a row end beside the index-map memory, fed
  from one side, read 0.461% (VDD) and 0.408% (VSS) against 0.4% in
  R28. A scripted ECO stage on the routed database (`make
  eco-ir-partition`) moves such buffers beside their drivers and
  reroutes their nets with every other wire held: 0.333% and 0.330%.
  The partition's `signoff run` in the clean clone gives SIGNOFF PASS,
  28 checks, `lock` included (setup +41.9 ps, hold +0.5 ps).

Also closed, in runs R27 to R29 (RTL 2941335):

* The loading order proof (`make proof`): the four properties are
  proved by k-induction with Yices in 12 s, with no rule on the finish
  gap; PDR had stayed undecided. The finish gap that line 181's proof
  takes as a rule is proved on the RTL (`make proof-finish-gap`, 12
  cycles, and a 13-cycle claim fails at step 22). CI now runs the three
  proofs.
* The partition's own tree of commit dcbcf63, routed for the first time
  in the clean-checkout run R28: 42.8 ps of spread at the tree stage
  (R18's tree 86.6 ps), 0 router violations, and sign-off slack,
  routing, drc, LVS, gatesim and mutants pass.
* Scan shift with SS cell delays on the final netlists of R25 and R26,
  from SDF of the final extraction: 8 of 8 and 40 of 40 (R29).

Also closed, in runs R31 and R32 (RTL 2941335):

* The top rebuilt on the partition of R30 with the tree stage against
  the spine's point (R27) and views with the input slew limit: routed
  with 0 violations and 0 overflow, and its `signoff run` in `make
  signoff` gives SIGNOFF PASS, 29 checks (setup +26.4 ps, hold +1.8 ps,
  IR 1.910%).
* Stream ports against the chip's 600 ps clock (DR-14): +29.0 ps input
  setup at SS and +5.8 ps output hold at FF on the final top, extracted
  (`make ports-600ps`, R31; R26: -71.2 and -75.0 ps).
* Flat timing, insertion and skew: 8 of 8 runs pass on the final
  databases (`make timing-flat`, R31), with skew judged without the OCV
  derates (83.9 ps at SS; 134.9 ps with them).
* Slow edges at partition input pins: the top's worst pin slew at SS is
  281.3 ps against 320 ps, the partitions' input pins included, since
  the views give them the cells' limit (R26: 7 pins over it).
* Memory BIST through the TAP with SS cell delays from SDF on every
  cell of the final netlists of R25 and R26: pass in 29,409 cycles
  (`make sdf-bist`, R32, 3 h 23 min).

Also closed, in run R33 (commit 89244c7, release 1.0):

* `make signoff` with the release bars in one go in a clean checkout:
  SIGNOFF PASS at both levels with `--release`, and its project checks
  pass, the 600 ps stream ports on the final database included (`make
  ports-600ps-final`, now part of the make). Its checks run three at a
  time. Release 1.0 is named and tagged `v1.0`.
* The partition mutant of line 181: the panel buffer's unit witness,
  which `make partition-mutants` now runs on every mutant (in CI),
  catches it; 4 of 4 loading-order mutants are caught, and the pending
  row is gone.

Also closed, after release 1.0 (commits 0fa0556 to dd1d1e1 and run
R35, on the RTL and netlists of the release):

* Memory BIST with SDF cell delays on every cell: a stuck cell in
  status bit 15 is flagged at SS (0008001, `make sdf-bist-fault`,
  11,837 s), and the fault-free run passes at FF (12,156 s), both with
  0 SDF messages (R35). R34's failing-macro run had injected no fault.
* `bank_arbiter.sv` line 41 (bit 2 of the wrap value inverted): the
  arbiter's unit test checks the round-robin rule of the specification
  (section 3.3) and catches the mutant (`make arbiter-mutant`, 12,124
  rotation order and 2,070 wait bound errors; 3 seeds pass unmutated).
* `clock_gate.sv` line 13, `sram_256x64.sv` line 36 and
  `sptrsv_engine.sv` line 517, which change only power: the idle check
  (`make idle-mutants`) binds checkers to every clock gate and macro
  and finds that none toggles or is enabled in the idle windows of the
  12 bench runs (432 gates, 25 macros), and catches all three mutants.
  Checkers bound in sign-off's bench caught them too but failed its
  design check (bench/inside) and were withdrawn.
* `supernode_sequencer.sv` lines 149 and 472: proved to change no
  output of the sequencer under four rules on its inputs, three of them
  proved on the finish-gap model (`make proof-sequencer-mutants`,
  k-induction of depth 2, 3 min 30 s), and each failing check gives its
  counterexample.
* CI runs the three new targets: 19 passed, 0 failed in clean clones
  of 59c4962 and 0dacd81 (`bash .ci/run` with no HOME, about 40 min).
* The loop assertions of design review DR-08 are seen to fail on copies
  of the RTL with either loop one stage longer (`make loop-assertions`,
  4 min 48 s, not in CI).

Also closed, after release 1.0 (commits 67503af to fecd596 and run R36):

* `make signoff` runs the partition's `signoff run` beside the top's
  stages (on 3 cores), and the project checks beside the top's
  `signoff run`, with the IR sum last. The flow stages keep their thread
  count (`FLOW_CORES`). In R36 the partition's run took 2,977 s beside
  the top's stages and passed; the top's run and the checks beside it
  were not reached in R36.
* The partition without its full reroute (`PARTITION_REROUTE=0`): the
  IR round reads the setup round's database and routes its 19 nets in
  place; the partition's `signoff run` gives **SIGNOFF PASS**, 27
  checks, routing and drc included, setup +38.0 ps and hold +2.0 ps
  (R30: +41.9 and +0.5 ps), IR 0.329% (R36). This saves 6,074 s of a
  make from an empty build folder.
* The top's swap round stopped on signal 11 once it first swapped a
  cell for hold: it walked path objects that the swap had freed, and
  it swapped a clock tree buffer. It now reads the paths into names
  first and never swaps a cell that drives a clock net (R36).
* CI with these changes: 19 passed, 0 failed in a clean clone of
  31c0dc4 (`bash .ci/run` with no HOME, 34 min).

Also closed, on the present freeze (commits eae9e63 to 842bcc9 and run
R37):

* The level barrier at a solve's first opening: the dispatcher compares
  a waiting slot's level with the level in force in the same cycle, so
  START, the barrier and `any_current` no longer read the previous
  solve's last level. The workload run now ends with two solves of
  levels 1 to 3 back to back and five chains of eight levels, at full
  rate, compared bit for bit; it fails on release 1.0's dispatcher
  (row 31 of the second solve, 3eaa845c against 3edb2171).
* Test-Logic-Reset entered by TMS: the run request clears and IDCODE
  loads at the entering TCK edge. The `mbist_reset` run now sets the
  request, stops a scan in Shift-DR, Pause-DR, Shift-IR and Pause-IR,
  enters Test-Logic-Reset by TMS, stops TCK at once, and checks
  `s_axis_tready` within 5 `clk` cycles, IDCODE and a solve; it fails
  on release 1.0's TAP in all four stops.
* `scan_en` is timed in shift mode at both levels, from its 4 ns (top)
  and 4.5 ns (partition) input delay at the 10 ns shift period, at SS
  and FF, and the implementation stages give it the same 6 ns. CI's
  constraint check of the placed partition (`make ci-flow`) fails
  unless every SE pin of the scan flops and clock gates has a setup and
  a hold path from `scan_en` in shift, with a self-test on constraints
  that hold it, and flat timing reports and judges the same in shift
  (self-test in `make timing-selftest`). In R37 the partition's 6,914
  SE pins are timed and its sign-off passes with them.
* The partition built from an empty build folder without its full
  reroute, now the default (`PARTITION_REROUTE=1` puts it back): SIGNOFF
  PASS, 27 checks with `lock`, in 5,014 s of stages and 1,884 s of
  sign-off on 3 cores (R37).
* Eight statements of the interface and the specification: the flush
  threshold after rounding to 24 bits, an unknown packet while idle,
  values past n in a solve with a stream error, the data bits of an
  uncorrectable value, the beat taken after a CONFIG with no
  supernodes, the level order after a dropped panel, the w = 4 rate (at
  least 5.1 FMAs a cycle; 5.31 to 5.36 measured on the RTL bench in
  R37), and where the hold after the last panel starts.
* `make cases` passes the generator its `--directory` option; the case
  files it writes are unchanged.
* CI with these changes: 19 passed, 0 failed in clean clones of
  ea269a6 and 842bcc9 (`bash .ci/run` with no HOME and `THREADS=3` on
  3 cores, 49 and 42 min); after 842bcc9 only records and documents
  changed.

Also closed, in run R38 (commits 3b4a32d to 28580d0):

* The swap round's hold swaps read each timing path from its start.
  Read from the endpoint back, as before, they took the launching
  register's clock tree for the data path, so no data cell of a hold
  path was ever tried, and a path from an input port gave none; and
  they judged each swap by the design's worst hold alone. They now go
  endpoint by endpoint to the hold round's 4 ps: on R37's routed top,
  148 swaps brought 71 of the 101 endpoints under 4 ps to it (worst
  -6.1 to -2.6 ps in the stage, setup +25.7 to +16.3 ps).
* Constant pins over their slew limit: one TIEHI cell of the top drove
  58 set and reset pins of the TAP's flops over 70 um, 24 of them over
  320 ps (up to 0.3918 ns at FF in sign-off's run A). The hold round
  moves such loads to a tie cell of their own, one a net; sign-off's
  electrical check then passes (run B, 25 of 25).
* The hold round buffers the endpoints that a sign-off run names, in
  place of its 4 ps margin repair, which read up to 2.5 ps worse than
  sign-off and added 33 buffers where sign-off found one miss.
* `[[retimed]]` in the top's sign-off configuration for the two
  ingress registers whose next-state logic synthesis moved behind
  `_76511_` (see Open for the run).
* CI with these changes: 19 passed, 0 failed in a clean clone of
  28580d0 (`bash .ci/run` with no HOME and `THREADS=3` on 3 cores,
  48 min). After 28580d0 the top's sign-off configuration gained the
  `[[retimed]]` entry (read by `signoff validate`, and run by the rtl
  check above), one comment changed, and records and documents.

Also closed, in run R39 (commits c74d44e and e48d78a, RTL 91705fd):

* **The top is signed off on the present freeze**: `signoff run`
  gives SIGNOFF PASS, 29 checks (setup +21.8 ps, hold +3.3 ps at FF,
  IR 1.812%, 205.3 mW, 0 router violations; R39 record, section 3),
  with flat timing (8 of 8 runs), the project checks of the final
  databases and the IR sum passing, and the hand-off views of both
  levels written again.
* The top's hold misses after the hold round: a Vt round of its own
  (`make eco-vt-hold-top`, `flow/scripts/eco_vt_hold.tcl`) slows the
  launching register and data cells of each endpoint under 3 ps on
  the routed, extracted database, with no cell moved and no wire
  changed (`make check-eco-wires-top` compares it with no net
  rerouted). Its 17 swaps took the stage's worst hold from -2.5 to
  +0.03 ps and sign-off's from -0.57 ps (R38, run B) to +3.3 ps. The
  swap round had never slowed a register, since `DONT_USE_CELLS`
  names `SDF*`; the new round also starts each data path at the
  launching register's clock pin and finds cells by their escaped
  database names, both faults of the first trial.
* The hold round's list of endpoints now holds one pin, found by flat
  timing rather than by sign-off (see Open), and its route of 26 nets
  closed in three attempts.
* The `[[retimed]]` entry of R38 for the two ingress registers: the
  `rtl` check passes in both of R39's top runs.
* CI with these changes: 19 passed, 0 failed in clean clones of
  e48d78a and ec45394 (`bash .ci/run` with no HOME and `THREADS=3` on
  3 cores, 48 and 47 min); after ec45394 only this line changed.

Open, each with its figure above:

* The partition's timing views give each output one arc from `clk`,
  its latest path, which the top's own timing and sign-off take for the
  earliest too. In R39's first try flat timing read hold -3.7 ps at FF
  at `u_dispatcher.done_slot_q[0]`, fed by `u_part0`'s `dsp_done_slot`
  (210 ps from the partition's clock pin flat, 256 ps in the FF view),
  where sign-off read +32.6 ps; that pin is in the hold round's list by
  hand. Only flat timing sees such paths, and the top's stages do not
  run it.

* `make signoff` from an empty build folder has not run in one go. In
  R37 the partition's stages took 5,014 s and its sign-off 1,884 s
  beside the top's stages, the top's stages up to its tree 969 s, its
  route 4,010 s with the 18 ps hold margin and its swap round 274 s;
  in R39 the hold round took 672 s, the Vt round, grid and finish about
  7 minutes and the top's sign-off run about 2,200 s. The make adds up
  to about 4 h. Its hold-pin list names the pin that flat timing found
  on R39's layout; a new layout may need another.
* The top's hold round routes its nets in place with every other wire
  held, and converges only for a few dozen nets: 17 and 26 nets closed
  in two and three attempts in R39, while rounds of 105, 339 and 793
  nets in R38 still had 41, 82 and 49 to route again when they were
  stopped (R38 record, sections 2 and 3). A full reroute of the routed
  database (`ECO_REROUTE=full`) stopped at 76 violations. Hold misses
  are therefore taken by Vt swaps where a top cell can be slowed, and
  by listed buffers only where none can.
* The partition's tree stage still inserts each delay buffer at its
  loads' centroid; the ECO stage `eco-ir-partition` moves the one that
  lands beside a memory (R30, R37).
* Hold margins are thin at FF: +2.9 ps in the partition (R37, a scan
  input port into an index-entry register) and +3.3 ps at the top, in
  its sign-off run and flat (R39, crossbar queue and input registers'
  scan inputs).
* SDF runs leave out wire delays, the failing macro was simulated with
  SDF at SS alone, and the function bench was not run with SDF (R34,
  R35). No SDF run was made on the present freeze's netlists (R37 and
  R39).
* Six survivors of sign-off's mutant draw change no port (top:
  `supernode_sequencer.sv` line 149, `sptrsv_engine.sv` line 517,
  `bank_arbiter.sv` line 41; partition: `clock_gate.sv` line 13,
  `sram_256x64.sv` line 36, `supernode_sequencer.sv` line 472). Each
  now has a project test or proof (above), but sign-off's bench stays
  at the block ports, so its draw still counts all six (R33: partition
  26 of 30 and 17 of 20, top 27 of 30 and 19 of 20, the same with the
  present bench). The sequencer proofs take the descriptor sizes of a
  LOAD (1 to 32 columns, at least as many rows) as a rule; the
  partition's interface states it (*Interface*, sections 4.4 and 9.1)
  and the dispatcher drops other descriptors, but the rule is not
  proved on the dispatcher's RTL, and a LOAD of width 0 at the
  partition's own port makes line 149 visible.
* Mutant line 181 survives the partition bench, because no sequence at
  the partition's ports reaches it (`make proof-held-index`, on the
  12-cycle gap that `make proof-finish-gap` proves); only the panel
  buffer's unit witness catches it. The TAP departs from IEEE 1149.1 where the test access
  description says so.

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
`make model` also needs Rumur (Debian package `rumur`), which CI does
not run, and the four proofs SymbiYosys with ABC and Yices.

## Tests

The test command is `bash .ci/run`, which runs `make ci`. It runs the
function checks of `signoff` at both levels (lock, design, bench, and
mutants at the top), the arithmetic unit tests, the BIST fault script, the
four-state reset run, the partition bench at its own ports, the
loading-order mutants on that bench and the panel buffer's unit witness
(`make partition-mutants`), the bank arbiter's unit test with its line
41 mutant (`make arbiter-mutant`), the idle check of the clock gates
and macros with its three power-only mutants (`make idle-mutants`), the
four
proofs (`make proof`, `make proof-finish-gap`, `make
proof-held-index` and `make proof-sequencer-mutants`), the partition's flow through global placement with
its constraint and floorplan checks, and `signoff run --early` at both
levels. It ends with a line `N passed, N failed`.

Other targets: `make handoff`, `make unit-cells`, `make model`, `make
place-partition`, `make place-top`, `make check-chains`, `make
shift-sim-partition`, `make cases` (regenerates `tests/cases/` from
`model/workloads.py`), `make proof` (the inductive proof that the spine
never reaches the conditions of the four loading-order mutants), `make
partition-mutants` (the loading-order mutants on the partition bench
and on the panel buffer's unit witness), `make arbiter-mutant` (the bank
arbiter's unit test, which must pass, and its line 41 mutant, which it
must catch), `make loop-assertions` (the sequencer's and the bank's
loop assertions, each of which must end a bench run on a copy of the RTL
with its loop one stage longer), `make idle-mutants` (the 12 bench
runs with checkers bound to every clock gate and macro, which must pass, and three power-only
mutants, which they must catch), `make
proof-held-index` (the inductive proof, under the partition's port
rules, that line 181 of the panel buffer is never reached), `make
proof-finish-gap` (the proof of the 12-cycle gap from a slot's last
map read to its `dsp_done`, which the former takes as a rule).

`make signoff FLOW_CORES=12` builds both levels from the checkout to GDS
and hand-off views, runs each level's `signoff run` (the partition's
beside the top's stages) and the project checks (beside the top's run),
and the IR sum last. Stages that the present flow no longer takes stay
in the tree: `PARTITION_REROUTE=1` puts back the partition's full
reroute (`make reroute-partition`, the flow of release 1.0 at commit
89244c7), and `make eco-drc-partition` is the routing-violation round
of R22 (commit 79608d8).
