# ----------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the engine
# ----------------------------------------------------------------------

SHELL    := /bin/bash
PYTHON   ?= python3
THREADS  ?= 8
FLOW_CORES ?= $(THREADS)
export FLOW_HOME ?= /opt/orfs/flow

TOP       := sptrsv_engine
PARTITION := solve_partition

.PHONY: all ci bench mutants coverage early unit mbist-fault cases partition-bench partition-mutants arbiter-mutant loop-assertions idle-mutants proof-held-index proof-finish-gap proof-sequencer-mutants xprop xprop-netlist xprop-netlist-selftest \
        proof signoff signoff-checks clean

all: place-partition

include flow.mk
include model.mk
include timing.mk
include gate.mk
include handoff.mk

# ---------------------------------------------------------------- tests
unit:
	$(PYTHON) tests/unit/arith/run.py build/unit/arith

mbist-fault:
	$(PYTHON) tests/mbist_fault/run.py --build build/mbist_fault

cases:
	$(PYTHON) model/workloads.py --directory tests/cases
	$(PYTHON) tests/partition/case.py --out tests/cases/partition.hex

# One partition driven at its own ports, including LOADs that reach it
# while the panel ahead is still arriving, which the spine never sends.
# The runs must also fail once with one expected value wrong.
partition-bench:
	$(PYTHON) tests/partition/run.py --build build/partition

# The loading order mutants of the panel buffer, each applied to its own
# copy of the RTL in the build folder and run on the partition bench.
# The target fails while any of them survives.
partition-mutants:
	$(PYTHON) tests/partition/mutants.py --build build/partition_mutants

# The bank arbiter's unit test must pass on the RTL and fail on a copy in
# the build folder with bit 2 of the next pointer inverted (line 41). The
# engine bench cannot see that mutant, because the service order of a bank
# is free at the ports.
arbiter-mutant:
	$(PYTHON) tests/unit/arbiter/run.py --build build/arbiter_mutant

# The engine bench on two copies of the RTL in the build folder, one with
# a register more between lane 0 and the pivot broadcast and one with a
# stage more before the bank's accumulate write. Each must end test=narrow
# at its own loop assertion, and the RTL must pass the same test. Not in CI.
loop-assertions:
	$(PYTHON) tests/loops/run.py --build build/loop_assertions --jobs 4

# The engine bench with checkers bound to every clock gate and SRAM macro,
# which sign-off's bench may not hold because they reach inside the
# design. Every bench run must pass with no gated clock edge and no macro
# enable in its idle windows, and three mutants that change only power,
# each on a copy of the RTL in the build folder, must fail test=ecc there.
IDLE_JOBS ?= 4

idle-mutants:
	$(PYTHON) tests/idle/run.py --build build/idle_mutants --jobs $(IDLE_JOBS)

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench
	signoff run signoff/$(PARTITION).toml --only lock,design,bench

mutants:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,mutants

early: place-partition synth-top
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/3_stitched.odb
	signoff run signoff/$(TOP).toml --early build/$(TOP)/1_synth.v

xprop:
	$(PYTHON) scripts/xprop/run.py --build build/xprop

# CI has the placed partition and the synthesized top. Sign-off sets the
# final netlists of both levels.
XPROP_NETLISTS ?= build/$(TOP)/1_synth.v build/$(PARTITION)/3_stitched.v

xprop-netlist: place-partition synth-top xprop-netlist-selftest
	$(PYTHON) scripts/xprop/run.py --build build/xprop_netlist --netlist $(XPROP_NETLISTS)

# The check must be seen to fail: a stand-in top whose beat count and
# data clock gate leave reset unknown, mapped to cells.
xprop-netlist-selftest:
	@mkdir -p build
	@if $(PYTHON) scripts/xprop/run.py --build build/xprop_bad_netlist --design tests/cases/xprop_bad \
	    --synthesize > build/xprop_netlist_selftest.log 2>&1; then \
	    echo "xprop passed a netlist with an unreset beat count"; exit 1; \
	else \
	    grep FAIL build/xprop_netlist_selftest.log; echo "xprop rejected the bad netlist as expected"; \
	fi

# ---------------------------------------------------------------- proofs
# Run outside CI. The early_load task is a spine that decides a header
# before the packet ahead has been pushed, so it must end in a
# counterexample (sby status 2). The proof stops after an hour, and an
# undecided proof fails the target.
PROOF_BUILD ?= build/proof

proof:
	@mkdir -p $(PROOF_BUILD)
	@sby -f --prefix $(PROOF_BUILD)/panel_order tests/formal/panel_order.sby early_load \
	    > $(PROOF_BUILD)/panel_order_early_load.log 2>&1; status=$$?; \
	if [ $$status -ne 2 ]; then \
	    tail -n 5 $(PROOF_BUILD)/panel_order_early_load.log; \
	    echo "proof: early_load ended with status $$status, not a counterexample"; exit 1; \
	fi; \
	grep "failed assertion" $(PROOF_BUILD)/panel_order_early_load.log; \
	echo "proof: the early-loading spine breaks the loading order, as expected"
	sby -f --prefix $(PROOF_BUILD)/panel_order tests/formal/panel_order.sby prove

# The held index half-beat mutant of the panel buffer (line 181) against the
# original, under the partition's rules. The witness lets a slot finish two
# cycles after its last row-index map read and must end at the miter's
# assertion. The bounded miter and the proof must then pass.
WITNESS_BUILD = $(PROOF_BUILD)/held_index_witness

proof-held-index:
	@mkdir -p $(WITNESS_BUILD)
	sed -e "s/^module panel_buffer$$/module panel_buffer_mutant/" \
	    -e "181s/(input_kind == PNL_INDEX));/(input_kind == (PNL_INDEX ^ 2'd1)));/" \
	    rtl/panel_buffer.sv > $(WITNESS_BUILD)/panel_buffer_mutant.sv
	grep -q "(input_kind == (PNL_INDEX ^ 2'd1)));" $(WITNESS_BUILD)/panel_buffer_mutant.sv
	verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module held_index_witness --Mdir $(WITNESS_BUILD)/obj -o witness \
	    rtl/sptrsv_pkg.sv rtl/panel_buffer.sv $(WITNESS_BUILD)/panel_buffer_mutant.sv \
	    rtl/sram_256x64.sv rtl/sram_256x32.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv \
	    tests/formal/memory_stubs.sv tests/formal/held_index_miter.sv tests/formal/held_index_witness.sv \
	    > $(WITNESS_BUILD)/build.log 2>&1
	@$(WITNESS_BUILD)/obj/witness > $(WITNESS_BUILD)/run.log 2>&1; \
	line=$$(grep "Assertion failed" $(WITNESS_BUILD)/run.log | head -n 1 | sed 's/.*held_index_miter.sv:\([0-9]*\).*/\1/'); \
	if [ -z "$$line" ] || ! sed -n "$${line}p" tests/formal/held_index_miter.sv | grep -q "mutant_ready == pnl_ready"; then \
	    cat $(WITNESS_BUILD)/run.log; \
	    echo "proof-held-index: the witness did not end at the miter's ready assertion"; exit 1; \
	fi; \
	grep "held index witness" $(WITNESS_BUILD)/run.log; \
	echo "proof-held-index: a finish two cycles after the last map read reaches line 181, as expected"
	sby -f --prefix $(PROOF_BUILD)/held_index tests/formal/held_index_miter.sby proof miter

# The gap from a slot's last row-index map read to its dsp_done, which the
# held index proof takes as a rule. The gap13 task asserts one cycle more
# than the proof and must end in a counterexample (sby status 2) at the gap
# assertion. The proof must then pass.
proof-finish-gap:
	@mkdir -p $(PROOF_BUILD)
	@sby -f --prefix $(PROOF_BUILD)/finish_gap tests/formal/finish_gap.sby gap13 \
	    > $(PROOF_BUILD)/finish_gap_gap13.log 2>&1; status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q "failed assertion finish_gap.gap " $(PROOF_BUILD)/finish_gap_gap13.log; then \
	    tail -n 5 $(PROOF_BUILD)/finish_gap_gap13.log; \
	    echo "proof-finish-gap: gap13 ended with status $$status, not a counterexample at the gap assertion"; exit 1; \
	fi; \
	grep "failed assertion" $(PROOF_BUILD)/finish_gap_gap13.log; \
	echo "proof-finish-gap: a finish 12 cycles after the last map read is reached, as expected"
	sby -f --prefix $(PROOF_BUILD)/finish_gap tests/formal/finish_gap.sby prove

# The sequencer mutants of lines 149 and 472, each proved against the
# original under the update unit's rules, and the rules proved on the
# sequencer, the update unit and the lanes. Each proof has a failing check:
# another mutant of the line that does change an output, or a rule claimed
# one cycle or one accumulate tighter. Every check must end in a
# counterexample (sby status FAIL) at its own assertion, and then the
# proofs must pass. Every task stops after 30 minutes, and an undecided
# proof fails the target.
SEQUENCER_SBY    = tests/formal/sequencer_mutants.sby
SEQUENCER_CHECKS = write_pending_bad:sequencer_miter.output_ off_done_bad:sequencer_miter.output_ \
                   rules_bad:g_proved.broadcast_time accum_rule_bad:finish_gap.accum_accept
PROOF_JOBS      ?= 4

proof-sequencer-mutants:
	@mkdir -p $(PROOF_BUILD)
	@sby -f -j $(PROOF_JOBS) --prefix $(PROOF_BUILD)/sequencer $(SEQUENCER_SBY) \
	    $(foreach check,$(SEQUENCER_CHECKS),$(firstword $(subst :, ,$(check)))) \
	    > $(PROOF_BUILD)/sequencer_checks.log 2>&1; \
	for check in $(SEQUENCER_CHECKS); do \
	    task=$${check%%:*}; assertion=$${check#*:}; log=$(PROOF_BUILD)/sequencer_$$task/logfile.txt; \
	    if ! grep -q "^FAIL" $(PROOF_BUILD)/sequencer_$$task/status 2>/dev/null \
	       || ! grep -q "failed assertion .*$$assertion" $$log; then \
	        tail -n 5 $$log; \
	        echo "proof-sequencer-mutants: $$task did not end in a counterexample at $$assertion"; exit 1; \
	    fi; \
	    grep "failed assertion" $$log | head -n 1; \
	done; \
	echo "proof-sequencer-mutants: every failing check gives its counterexample, as expected"
	sby -f -j $(PROOF_JOBS) --prefix $(PROOF_BUILD)/sequencer $(SEQUENCER_SBY) write_pending write_pending0 off_done rules accum_rule

# ---------------------------------------------------------------- CI
ci:
	$(PYTHON) scripts/ci.py --threads $(THREADS)

# ---------------------------------------------------------------- sign-off
# Both levels from a clean checkout to GDS and hand-off views, then the
# sign-off command at each level and the project's own checks of the
# final layouts. The top's levels check reads the partition's run, so
# the partition is signed off first; that run goes beside the top's
# stages, on the cores that they leave, and the project's checks go
# beside the top's sign-off run. The flow stages keep their own thread
# count (FLOW_CORES), so the layouts are those of a make in sequence.
# The runs record their figures in runs/signoff.csv; a release is made
# with SIGNOFF_FLAGS=--release, which applies the release bars in the
# same runs and compares the figures with the committed record instead
# (signoff does not record a release run).
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CORES ?= 13
SIGNOFF_PARTITION_CORES ?= 3
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 4

.PHONY: signoff-partition signoff-top

# The IR sum reads both sign-off runs' reports, so it comes last.
signoff:
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-top signoff-checks \
	    SIGNOFF_CHECKS="$(filter-out ir-sum,$(SIGNOFF_CHECKS))"
	$(MAKE) --no-print-directory ir-sum

signoff-partition: handoff-partition
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_PARTITION_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(PARTITION)

signoff-top: finish-top signoff-partition
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)

# The project's own checks of the final layouts and netlists
FINAL_NETLISTS := build/$(TOP)/6_final.v build/$(PARTITION)/6_final.v
SIGNOFF_CHECKS ?= chain-list shift-sim bist-gate timing-flat timing-clock ir-sum final-checks ports-600ps-final
# The checks are independent of each other and run side by side: timing
# and IR at 4 threads each, the netlist simulations at 2 each.
SIGNOFF_CHECK_JOBS ?= 3

signoff-checks: finish-top handoff-partition check-out-gate check-chains
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_CHECKS)
	$(MAKE) --no-print-directory -o place-partition -o synth-top xprop-netlist XPROP_NETLISTS="$(FINAL_NETLISTS)"

clean:
	rm -rf build/*
