# ----------------------------------------------------------------------
# gate.mk
# Scan shift and memory BIST on the final netlists
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

BUILD              ?= build
PYTHON             ?= python3
GATE_PIN           ?= $(FLOW_PIN)
GATE_BUILD         ?= $(BUILD)/gate
GATE_JOBS          ?= 2
GATE_BUILD_TIMEOUT ?= 3600
GATE_RUN_TIMEOUT   ?= 900
SDF_RUN_TIMEOUT    ?= 7200
SDF_CORNER         ?= slow

PARTITION_NETLIST  ?= $(BUILD)/solve_partition/6_final.v
TOP_NETLIST        ?= $(BUILD)/sptrsv_engine/6_final.v
PARTITION_CHAINS   ?= $(BUILD)/solve_partition/scan_chains.rpt
TOP_CHAINS         ?= $(BUILD)/sptrsv_engine/scan_chains.rpt

# Status bits of the macros given a stuck cell after the fault-free run:
# the index map of partition 2, bank 2 and the descriptor table
BIST_FAULTS        ?= 15 23 25
SDF_BIST_FAULT     ?= 15

GATE_LIMITS := --jobs $(GATE_JOBS) --build-timeout $(GATE_BUILD_TIMEOUT) --run-timeout $(GATE_RUN_TIMEOUT)
SHIFT_SIM   := $(GATE_PIN) $(PYTHON) scripts/scan/shift_sim.py $(GATE_LIMITS)
BIST_GATE   := $(GATE_PIN) $(PYTHON) scripts/gate/bist_gate.py $(GATE_LIMITS)
BAD_INPUTS  := $(PYTHON) scripts/gate/bad_inputs.py
SDF_SIM     := $(GATE_PIN) $(PYTHON) scripts/gate/sdf_sim.py --corner $(SDF_CORNER) \
               --build-timeout $(GATE_BUILD_TIMEOUT) --run-timeout $(SDF_RUN_TIMEOUT)
CHAIN_TABLE := $(PYTHON) scripts/scan/chain_table.py
CHAIN_LIST  ?= $(BUILD)/scan/chain_list.txt
SELFTEST    := $(GATE_BUILD)/selftest

.PHONY: shift-sim bist-gate shift-sim-selftest bist-gate-selftest chain-list chain-list-selftest
.PHONY: sdf-shift sdf-bist sdf-bist-fault

# ======================================================================
# Netlist simulations
# ======================================================================

# The top's run shifts all 40 chains from the block pins, with the
# partition netlist in each of the four copies.
shift-sim:
	$(SHIFT_SIM) --netlist $(PARTITION_NETLIST) --chains $(PARTITION_CHAINS) \
	    --work $(GATE_BUILD)/shift_partition
	$(SHIFT_SIM) --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) \
	    --partition-netlist $(PARTITION_NETLIST) --partition-chains $(PARTITION_CHAINS) \
	    --work $(GATE_BUILD)/shift_top

bist-gate:
	$(BIST_GATE) --top-netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
	    --fault $(BIST_FAULTS) --work $(GATE_BUILD)/bist

# The cells of all 40 chains in shift order, traced from the final
# netlists, with the document's chain and latch tables. The trace must
# agree with the chain reports of the scan stitch.
chain-list:
	$(CHAIN_TABLE) --partition-netlist $(PARTITION_NETLIST) --top-netlist $(TOP_NETLIST) \
	    --partition-chains $(PARTITION_CHAINS) --top-chains $(TOP_CHAINS) \
	    --listing $(CHAIN_LIST) --output doc/generated

# ======================================================================
# SDF-annotated runs
# ======================================================================

# Icarus with the platform's cell models and SDF written from the routed
# databases next to each netlist (6_final.odb, 6_final.spef). Wire delays
# are left out, and a shift annotates only the cells that time it,
# because Icarus annotates about 30 cells a second.
sdf-shift:
	$(SDF_SIM) --level partition --bench shift --no-wires --scan-path --partition-netlist $(PARTITION_NETLIST) \
	    --partition-chains $(PARTITION_CHAINS) --work $(GATE_BUILD)/sdf_shift_partition
	$(SDF_SIM) --level top --bench shift --no-wires --scan-path --partition-netlist $(PARTITION_NETLIST) \
	    --top-netlist $(TOP_NETLIST) --partition-chains $(PARTITION_CHAINS) --top-chains $(TOP_CHAINS) \
	    --work $(GATE_BUILD)/sdf_shift_top

# Several hours: every cell is annotated before the 29,409-cycle run
sdf-bist:
	$(SDF_SIM) --level top --bench bist --no-wires --partition-netlist $(PARTITION_NETLIST) \
	    --top-netlist $(TOP_NETLIST) --work $(GATE_BUILD)/sdf_bist

# The same with one stuck cell in the macro of status bit SDF_BIST_FAULT
# (15: the index map of partition 2), which must be flagged
sdf-bist-fault:
	$(SDF_SIM) --level top --bench bist --no-wires --fault $(SDF_BIST_FAULT) --partition-netlist $(PARTITION_NETLIST) \
	    --top-netlist $(TOP_NETLIST) --work $(GATE_BUILD)/sdf_bist_fault

# ======================================================================
# Self-tests
# ======================================================================

# Each case must fail with the named FAIL line: $(call expect_fail,CASE,PATTERN,COMMAND)
expect_fail = mkdir -p $(SELFTEST); \
	if $(3) > $(SELFTEST)/$(1).log 2>&1; then \
	    echo "FAIL $(1): a bad input passed"; exit 1; \
	fi; \
	grep -m1 "FAIL.*$(2)" $(SELFTEST)/$(1).log || { echo "FAIL $(1): no '$(2)' line, see $(SELFTEST)/$(1).log"; exit 1; }; \
	echo "$(1): rejected as expected"

# A chain report one flop longer than the netlist, a netlist with the end
# of chain 3 tied low, a missing netlist, a netlist cut short, and a build
# given five seconds
shift-sim-selftest:
	@mkdir -p $(SELFTEST)
	$(BAD_INPUTS) lengthen --chains $(PARTITION_CHAINS) --chain 3 --out $(SELFTEST)/long_chains.rpt
	@$(call expect_fail,shift_length,do not shift,$(SHIFT_SIM) --netlist $(PARTITION_NETLIST) \
	    --chains $(SELFTEST)/long_chains.rpt --work $(GATE_BUILD)/shift_partition)
	$(BAD_INPUTS) cut --netlist $(PARTITION_NETLIST) --chains $(PARTITION_CHAINS) --chain 3 --out $(SELFTEST)/cut_chain.v
	@$(call expect_fail,shift_cut,do not shift,$(SHIFT_SIM) --netlist $(SELFTEST)/cut_chain.v \
	    --chains $(PARTITION_CHAINS) --work $(SELFTEST)/shift_cut)
	@$(call expect_fail,shift_missing,missing file,$(SHIFT_SIM) --netlist $(SELFTEST)/absent.v \
	    --chains $(PARTITION_CHAINS) --work $(SELFTEST)/shift_missing)
	$(BAD_INPUTS) truncate --netlist $(PARTITION_NETLIST) --out $(SELFTEST)/truncated.v
	@$(call expect_fail,shift_compile,compile error,$(SHIFT_SIM) --netlist $(SELFTEST)/truncated.v \
	    --chains $(PARTITION_CHAINS) --work $(SELFTEST)/shift_compile)
	rm -rf $(SELFTEST)/shift_timeout
	@$(call expect_fail,shift_timeout,timeout,$(SHIFT_SIM) --netlist $(PARTITION_NETLIST) \
	    --chains $(PARTITION_CHAINS) --work $(SELFTEST)/shift_timeout --build-timeout 5)

# A partition netlist with the end of chain 3 tied low, a chain report
# one flop longer than the netlist, and a partition netlist whose first
# gated lockup latch of chain 3 is moved to a new clock gate named and
# wired as a copy of its own but enabled always
chain-list-selftest:
	@mkdir -p $(SELFTEST)
	$(BAD_INPUTS) cut --netlist $(PARTITION_NETLIST) --chains $(PARTITION_CHAINS) --chain 3 --out $(SELFTEST)/cut_chain.v
	@$(call expect_fail,chain_cut,constant,$(CHAIN_TABLE) --partition-netlist $(SELFTEST)/cut_chain.v \
	    --top-netlist $(TOP_NETLIST) --listing $(SELFTEST)/chain_cut.txt)
	$(BAD_INPUTS) lengthen --chains $(PARTITION_CHAINS) --chain 3 --out $(SELFTEST)/long_chains.rpt
	@$(call expect_fail,chain_length,cells in the netlist,$(CHAIN_TABLE) --partition-netlist $(PARTITION_NETLIST) \
	    --top-netlist $(TOP_NETLIST) --partition-chains $(SELFTEST)/long_chains.rpt --listing $(SELFTEST)/chain_length.txt)
	$(BAD_INPUTS) reclock --netlist $(PARTITION_NETLIST) --chains $(PARTITION_CHAINS) --chain 3 --out $(SELFTEST)/reclock.v
	@$(call expect_fail,chain_reclock,is clocked by,$(CHAIN_TABLE) --partition-netlist $(SELFTEST)/reclock.v \
	    --top-netlist $(TOP_NETLIST) --listing $(SELFTEST)/chain_reclock.txt)

# A stuck cell that the run is told not to expect, a missing partition
# netlist, a top netlist cut short, and a run given five seconds. The
# first and last reuse the build of bist-gate.
bist-gate-selftest:
	@$(call expect_fail,bist_unexpected,MISMATCH,$(BIST_GATE) --top-netlist $(TOP_NETLIST) \
	    --partition-netlist $(PARTITION_NETLIST) --fault 15 --expect-clean --work $(GATE_BUILD)/bist)
	@$(call expect_fail,bist_missing,missing file,$(BIST_GATE) --top-netlist $(TOP_NETLIST) \
	    --partition-netlist $(SELFTEST)/absent.v --work $(SELFTEST)/bist_missing)
	$(BAD_INPUTS) truncate --netlist $(TOP_NETLIST) --out $(SELFTEST)/truncated_top.v
	@$(call expect_fail,bist_compile,compile error,$(BIST_GATE) --top-netlist $(SELFTEST)/truncated_top.v \
	    --partition-netlist $(PARTITION_NETLIST) --work $(SELFTEST)/bist_compile)
	@$(call expect_fail,bist_timeout,timeout,$(BIST_GATE) --top-netlist $(TOP_NETLIST) \
	    --partition-netlist $(PARTITION_NETLIST) --work $(GATE_BUILD)/bist --run-timeout 5)
