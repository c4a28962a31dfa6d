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

![placed block: four partitions at the corners, banks upright in the spine, macros in orange, cell density in blue](runs/top_placed.png)

The design is **not signed off**. Both levels are synthesized, scanned,
placed, clock-tree built and routed; the partition is finished to GDS
with its hand-off views, and the first full `signoff run` of the
partition has been made (SIGNOFF FAIL, misses below). The RTL is that of
commit 0dd5cfe, frozen as described below. Figures come from the runs
listed in `runs/`, made with the flow of commit 27e7aa6 and the routing
change of the commit that adds this text, unless a row says otherwise.

## RTL freeze

The RTL is frozen at commit 0dd5cfe: `rtl/` has not changed since. Later
RTL changes need a reason from a report, a review finding or a failing
test. Three such reasons are open (see Closed and open): the BIST
request across a core reset, the unread descriptor bits and the unused
`test_mode` input.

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
| Mutants over all modules | at least 26 of 30 | 26 of 30 | `signoff --only mutants`, top |
| Mutants in control logic | at least 14 of 20 | 16 of 20 | `signoff --only mutants`, top |
| Partition cells at synthesis | at most 52,000 | 40,569 | `synth_stat.txt` |
| Top cells at synthesis | at most 36,000 | 43,758 (miss) | `synth_stat.txt` |
| Partition starting utilization | 54% | 53.6% | `check_floorplan.py` |
| Partition setup after routing, SS | not negative | -22.5 ps, implementation constraints (scan_en at the core period); sign-off modes in the partition's run | R09 |
| Partition hold after routing, FF | not negative | +5.9 ps | R09 |
| Partition detailed routing | no violation | 0 after 5 iterations, 2 h 2 min on 8 threads | R09 |
| SLVT share of instances | at most 32% | 13.9% (partition), 12.4% (top), 13.6% (block) | `check_vt.py` on the clock-tree databases |
| Scan chains, every chain of 40 | at most 105% of the mean | 106.2% (top chains, miss) | `scan_chains.rpt`, `check_floorplan.py` |
| Scan shift through every chain | all 40 shift | 40 of 40 on the clock-tree netlists | `make shift-sim` (not yet on the final netlists) |
| Partition scan outputs gated by scan_en | all 8 | 8 of 8 on the routed partition | `check_out_gate.py` |
| Memory BIST through the TAP, 25 macros, 1.111 ns clock | pass, and flag a faulty macro | pass at gate level (zero delay) on the clock-tree netlists; 3 stuck cells flagged; 25 on the RTL | `make bist-gate`, `make mbist-fault` |
| No unknown control output after reset | none | none on the RTL and on the synthesized and stitched netlists, 432 clock-gate enables known | `make xprop`, `make xprop-netlist` |
| Protocol models | no error in under 5 minutes each | 1.99 M and 1.21 M states, no error | `make model` |
| Clock insertion inside the partition | 300 ps of the 600 ps budget | 233 to 353 ps at SS after routing (miss by 53 ps) | R09 `route.rpt` |
| Clock insertion, pin to flop, whole block | at most 600 ps, skew within 100 ps | 760 ps and 328 ps at SS, 490 ps and 213 ps at FF, estimated on the clock-tree databases (miss) | `make timing-clock`, R10 |
| Flat hold, whole block | not negative | -92.1 ps at SS (partition wrapper to the top's dispatcher), estimated on the clock-tree databases (miss) | `make timing-flat`, R10 |
| Static IR drop | 2.0% top, 0.4% partition | see the partition's sign-off run; an own vectorless estimate on the placed grids gave 8.8% and 17.3% (miss) | `make ir-sum` |
| Routing, DRC, LVS | clean | partition routed without violation; sign-off DRC and LVS in the partition's run; top see R10 | R09, R10 |

The partition is about 1.56 times its 26,000-instance estimate and the top
about 2.4 times its 18,000. `LANES` stays at 2. One lane per partition
would bring the partition to about 34,000 cells, nearer the estimate, but
it halves the FMA rate to at most 4,000 per 1,000 cycles, below the
locked 7,400.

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

Open, each with its figure in `signoff/pending` or above:

* The top's GDS, its full `signoff run`, flat timing on extracted
  parasitics and the project checks on the final databases (`make
  signoff-checks`). R10 says how far the top got.
* The partition's sign-off misses listed in `signoff/pending`.
* Whole-block clock tree: 760 ps of insertion and 328 ps of skew at SS,
  because the top's tree delays its own registers and the bank SRAMs
  behind 17 delay buffers to meet the partitions' internal latency, and
  the bank clock-gate branches arrive 150 ps before the free ones. Flat
  hold misses by 92 ps where a partition's wrapper meets the top's
  dispatcher; the top's own timing, which reads the partition's Liberty,
  cannot see it.
* Partition clock tree: 353 ps against its 300 ps share.
* IR drop: an own vectorless estimate on the placed grids is far over
  both shares; the sign-off figure with the workload's activity decides.
* Top size: 43,758 cells against 36,000.
* Scan balance: top chains at 106.2% of the 40-chain mean, against 105%.
* Stream ports against the chip's 600 ps clock (DR-14): the script
  exists, needs the routed top.
* RTL findings that need a change after the freeze: a core reset with the
  BIST request still set restarts the partitions' engines but not the
  spine's, so done never rises (the interface says the reset ends the
  run); descriptor bits 28 to 61 are never read, so synthesis removes
  their 34 boundary cells and the wrapper cannot observe them; `test_mode`
  has no load. The TAP departs from IEEE 1149.1 where the test access
  description says so.
* Mutant survivors: four over all modules and four in control logic.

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

Other targets: `make model`, `make place-partition`, `make place-top`,
`make check-chains`, `make shift-sim-partition`, `make cases`
(regenerates `tests/cases/` from `model/workloads.py`).
