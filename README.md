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

The design is **not signed off**. Both levels are synthesized, scanned and
placed on the designed floorplan, but neither is routed, so no full
`signoff run` has been made. Figures below come from the RTL of commit 0dd5cfe
(runs R04 and R05, made with the flow of this commit) unless a row says
otherwise. The runs are listed in `runs/`.

## Targets and results

The table gives each target of the specification against what was measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained solve rate, w = 16, h = 72 | at least 7,400 FMAs per 1,000 cycles | 7,726 | `bench test=workload` |
| `s_axis_tready` in the workload's steady state | at least 95% | 99.6% (6,288 of 6,312 cycles) | `bench test=workload` |
| Column recurrence | at most 8 cycles | 7 cycles, held by assertions | `supernode_sequencer` |
| Bank accumulate, acceptance to written word | at most 8 cycles | 8 cycles, held by an assertion | `xb_bank` |
| Bench runs on the RTL | all pass | 12 of 12 | `signoff --only bench`, both levels |
| Mutants over all modules | at least 26 of 30 | 26 of 30 | `signoff --only mutants`, top |
| Mutants in control logic | at least 14 of 20 | 16 of 20 | `signoff --only mutants`, top |
| Partition cells at synthesis | at most 52,000 | 40,569 | run R04 |
| Top cells at synthesis | at most 36,000 | 43,749 (miss) | run R05 |
| Partition starting utilization | 54% | 53.6% | run R04, `check_floorplan.py` |
| Placed setup slack at SS, partition | within about 5% of the period (-55 ps) | +81.8 ps | run R04 |
| Placed setup slack at SS, top | within about 5% of the period (-55 ps) | +56.6 ps | run R05 |
| SLVT share of instances | at most 32% | 14.6% (partition), 14.4% (block, partitions expanded) | `check_vt.py` on R04, R05 |
| Scan chains, every chain of 40 | at most 105% of the mean | 106.2% (top chains, miss) | `scan_chains.rpt` of R04 and R05 |
| Scan shift through every chain | all 40 shift | 40 of 40 on scratch builds | `shift_sim.py` (not yet on the final netlists) |
| Memory BIST through the TAP, 25 macros | pass, and flag a faulty macro | pass; each of 25 stuck cells flagged | `bench test=tap`, `make mbist-fault` |
| No unknown control output after reset | none | none on the RTL; unknowns on the synthesized netlist (miss) | `make xprop` |
| Protocol models | no error in under 5 minutes each | 1.99 M and 1.21 M states, no error | `make model` |
| Clock insertion inside the partition | 300 ps of the 600 ps budget | 373 ps at SS, spread 81 ps (miss) | run R06, scratch |
| Clock insertion, pin to flop, whole block | at most 600 ps, skew within 100 ps | not measured, no top clock tree | |
| Hold at the fast corner, partition | not negative | +11.8 ps after the tree | run R06, scratch |
| Static IR drop | 2.0% top, 0.4% partition | not measured | |
| Routing, DRC, LVS | clean | global route of the partition without overflow; detailed routing not finished | run R06 |

The partition is about 1.56 times its 26,000-instance estimate and the top
about 2.4 times its 18,000. `LANES` stays at 2. One lane per partition
would bring the partition to about 34,000 cells, nearer the estimate, but
it halves the FMA rate to at most 4,000 per 1,000 cycles, below the
locked 7,400.

## Closed and open

Closed:

* Specification, interface, design review (DR-01 to DR-15) and the test
  description in `doc/`.
* Murphi models of the message protocol and the bank pipeline, with the
  three timing rules they found written into the specification.
* The reference model, the workload generator and the twelve-run
  self-checking bench, passing at both levels.
* The full RTL at size, with both latency limits as assertions, the
  poison path, the clock-gate overrides, wrappers, TAP and BIST.
* Constraints by mode for both levels; synthesis, floorplan, power grid,
  scan insertion and placement of both levels; the floorplan check; the
  partition's constraints clean in all four modes; `signoff run --early`
  PARTIAL at both levels.

Open, each with its figure in `signoff/pending`:

* Top size: 43,749 cells against 36,000 after the crossbar rework.
* Scan balance: top chains at 106.2% of the 40-chain mean, against 105%.
* Partition clock tree: 373 ps of insertion against its 300 ps share, and
  the lockup latch at each chain end makes ``scan_out`` a half-cycle path
  that misses its budget by 98 ps (run R06).
* Four-state run on the synthesized netlist: bank clock-gate enables go
  unknown after reset ends (the RTL run passes).
* Stream ports against the chip's 600 ps clock (DR-14): the script exists
  and needs a clock tree.
* Clock tree of the top, routing, GDS, IR drop, DRC, LVS and the full
  `signoff run` at both levels; flat timing across the hierarchy (the
  script exists); coverage in CI; RTL freeze. The partition's clock-tree,
  routing and finishing stages exist and have been run through global
  routing.
* Mutant survivors: four over all modules (a slot flag that looks
  unreachable from the ports, an arbiter pointer bit, a BIST mismatch that
  the bench cannot provoke without a faulty memory, and the bank clock-gate
  force) and four in control logic.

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
