# ----------------------------------------------------------------------
# timing.mk
# Flat timing, clock insertion, IR sum and final checks
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

BUILD                  ?= build
PYTHON                 ?= python3
FLOW_HOME              ?= /opt/orfs/flow
FLOW_PIN               ?=
TIMING_DIR             ?= $(BUILD)/timing
TIMING_LEVELS          ?= $(BUILD)
SIGNOFF_DIR            ?= $(BUILD)/signoff
TIMING_TOP_STAGE       ?= final
TIMING_PARTITION_STAGE ?= final
TIMING_MODES           ?= func shift capture mbist
TIMING_CORNERS         ?= slow fast
TIMING_THREADS         ?= 4

# Databases that the final checks read
FINAL_DB               ?= 6_final.odb
FINAL_PARTITION        := $(TIMING_LEVELS)/solve_partition
FINAL_TOP              := $(TIMING_LEVELS)/sptrsv_engine
CHECK_OPENROAD         := $(FLOW_PIN) openroad -exit -no_init -threads $(TIMING_THREADS) -python

.PHONY: timing-flat timing-clock ir-sum check-vt-final check-floorplan-final final-checks
.PHONY: timing-selftest timing-selftest-design

# ======================================================================
# Flat timing
# ======================================================================

# Each mode and corner is a session of its own, one after another
timing-flat:
	$(FLOW_PIN) $(PYTHON) scripts/timing/run.py --build $(TIMING_DIR)/flat --levels $(TIMING_LEVELS) \
	    --top-stage $(TIMING_TOP_STAGE) --partition-stage $(TIMING_PARTITION_STAGE) \
	    --mode $(TIMING_MODES) --corner $(TIMING_CORNERS) --threads $(TIMING_THREADS)

# Insertion and skew of the core clock at both corners, functional mode
timing-clock:
	$(FLOW_PIN) $(PYTHON) scripts/timing/run.py --build $(TIMING_DIR)/clock --levels $(TIMING_LEVELS) \
	    --top-stage $(TIMING_TOP_STAGE) --partition-stage $(TIMING_PARTITION_STAGE) \
	    --mode func --corner $(TIMING_CORNERS) --threads $(TIMING_THREADS)

# ======================================================================
# IR drop
# ======================================================================

# Sign-off's figures where its reports hold them, else an own vectorless
# run on the routed databases
ir-sum:
	$(FLOW_PIN) $(PYTHON) scripts/power/ir_sum.py --build $(TIMING_DIR)/ir --signoff $(SIGNOFF_DIR) \
	    --levels $(TIMING_LEVELS) --top-db $(FINAL_DB) --partition-db $(FINAL_DB) --own --threads $(TIMING_THREADS)

# ======================================================================
# Final checks
# ======================================================================

check-vt-final:
	$(PYTHON) scripts/check_vt.py $(FINAL_PARTITION)/$(FINAL_DB)
	$(PYTHON) scripts/check_vt.py $(FINAL_TOP)/$(FINAL_DB)
	$(PYTHON) scripts/check_vt.py $(FINAL_TOP)/$(FINAL_DB) --expand solve_partition=$(FINAL_PARTITION)/$(FINAL_DB)

# The top's chain balance is judged over all 40 chains, so the partition
# runs first and hands its chain lengths on.
check-floorplan-final:
	@mkdir -p $(TIMING_DIR)
	$(CHECK_OPENROAD) scripts/check_floorplan.py --odb $(FINAL_PARTITION)/$(FINAL_DB) \
	    --floorplan $(FINAL_PARTITION)/floorplan.odb --settings flow/solve_partition/floorplan_settings.tcl \
	    --config flow/solve_partition/config.mk --write-chains $(TIMING_DIR)/partition_chains.txt
	$(CHECK_OPENROAD) scripts/check_floorplan.py --odb $(FINAL_TOP)/$(FINAL_DB) \
	    --floorplan $(FINAL_TOP)/floorplan.odb --settings flow/sptrsv_engine/floorplan_settings.tcl \
	    --config flow/sptrsv_engine/config.mk --chains $(TIMING_DIR)/partition_chains.txt \
	    --chain-copies u_part0,u_part1,u_part2,u_part3

# Both checks in one summary, which fails if either does
final-checks:
	@mkdir -p $(TIMING_DIR)
	@status=0; \
	{ \
	    echo "Final checks on $(FINAL_DB) of both levels"; \
	    echo; \
	    echo "Vt mix. Fill, tap and decap cells and the macros are not counted."; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-vt-final || status=1; \
	    echo; \
	    echo "Floorplan and scan targets"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-final || status=1; \
	} > $(TIMING_DIR)/final_checks.log 2>&1; \
	grep -v -e "^OpenROAD" -e "^Features included" -e "^This program is licensed" \
	    -e "^Components of this program" -e "ORD-0030" $(TIMING_DIR)/final_checks.log > $(TIMING_DIR)/final_checks.txt; \
	grep -E "^(PASS|FAIL|group|SLVT|LVT|RVT|logic|macros|fill|expanded|check_floorplan)" $(TIMING_DIR)/final_checks.txt; \
	if [ $$status -ne 0 ] || grep -q "^FAIL" $(TIMING_DIR)/final_checks.txt; then \
	    echo "FAIL final checks, see $(TIMING_DIR)/final_checks.txt"; exit 1; \
	fi; \
	echo "PASS final checks, see $(TIMING_DIR)/final_checks.txt"

# ======================================================================
# Self-test
# ======================================================================

# Every script must be seen to fail: $(call timing_expect_fail,COMMAND,LOG,NAME)
timing_expect_fail = if $(1) > $(2) 2>&1; then \
	    echo "selftest: $(3) passed a bad input"; exit 1; \
	elif ! grep -q "^FAIL" $(2); then \
	    echo "selftest: $(3) failed without a FAIL line, see $(2)"; exit 1; \
	else \
	    grep -m 3 "^FAIL" $(2); echo "selftest: $(3) rejected the bad input as expected"; \
	fi

SELFTEST_DIR := $(TIMING_DIR)/selftest
SELFTEST_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SPEF_HEADER  := *SPEF "IEEE 1481-1998"\n*DESIGN "bad"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n

# A two-flop partition whose clock buffer drives 2 pF into the first
# flop, while the second takes the pin directly, so the flat timing sees
# an insertion far over 600 ps, a skew far over 100 ps without derates,
# and a timing miss. A second pair has scan flops and a clock gate at
# both levels, whose SE pins the shift check must find untimed once
# scan_en is held by case analysis.
timing-selftest-design:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/design/reports
	@printf 'module solve_partition (clk, d, q);\n  input clk;\n  input d;\n  output q;\n  wire gclk;\n  wire n1;\n  BUFx2_ASAP7_75t_L cb (.A(clk), .Y(gclk));\n  DFFHQNx1_ASAP7_75t_L r1 (.CLK(gclk), .D(d), .QN(n1));\n  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n1), .QN(q));\nendmodule\n' \
	    > $(SELFTEST_DIR)/design/partition.v
	@printf 'module sptrsv_engine (clk, d, q);\n  input clk;\n  input d;\n  output q;\n  solve_partition u_part0 (.clk(clk), .d(d), .q(q));\nendmodule\n' \
	    > $(SELFTEST_DIR)/design/top.v
	@printf 'create_clock -name clk -period 5 [get_ports clk]\nset_input_delay 0 -clock clk [get_ports d]\nset_output_delay 0 -clock clk [get_ports q]\n' \
	    > $(SELFTEST_DIR)/design/bad.sdc
	@printf '$(SPEF_HEADER)*D_NET gclk 2000\n*CONN\n*I cb:Y O\n*I r1:CLK I\n*CAP\n1 r1:CLK 2000\n*RES\n1 cb:Y r1:CLK 0.01\n*END\n' \
	    > $(SELFTEST_DIR)/design/partition.spef
	@printf '$(SPEF_HEADER)*D_NET d 1.0\n*CONN\n*P d I\n*CAP\n1 d 1.0\n*END\n' > $(SELFTEST_DIR)/design/top.spef
	@mkdir -p $(SELFTEST_DIR)/scan/held $(SELFTEST_DIR)/scan/free
	@printf 'module solve_partition (clk, scan_en, d, q);\n  input clk;\n  input scan_en;\n  input d;\n  output q;\n  wire gclk;\n  wire n1;\n  ICGx1_ASAP7_75t_L g1 (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gclk));\n  SDFHx1_ASAP7_75t_L r1 (.CLK(gclk), .D(d), .SI(d), .SE(scan_en), .QN(n1));\n  SDFHx1_ASAP7_75t_L r2 (.CLK(clk), .D(n1), .SI(n1), .SE(scan_en), .QN(q));\nendmodule\n' \
	    > $(SELFTEST_DIR)/scan/partition.v
	@printf 'module sptrsv_engine (clk, scan_en, d, q);\n  input clk;\n  input scan_en;\n  input d;\n  output q;\n  wire n1;\n  SDFHx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .SI(d), .SE(scan_en), .QN(n1));\n  solve_partition u_part0 (.clk(clk), .scan_en(scan_en), .d(n1), .q(q));\nendmodule\n' \
	    > $(SELFTEST_DIR)/scan/top.v
	@printf 'create_clock -name clk -period 10000 [get_ports clk]\nset_input_delay 4000 -clock clk [get_ports {scan_en d}]\nset_output_delay 0 -clock clk [get_ports q]\n' \
	    > $(SELFTEST_DIR)/scan/free.sdc
	@printf 'source $(abspath $(SELFTEST_DIR))/scan/free.sdc\nset_case_analysis 1 [get_ports scan_en]\n' > $(SELFTEST_DIR)/scan/held.sdc
	@printf '$(SPEF_HEADER)*D_NET n1 1.0\n*CONN\n*I r1:QN O\n*I r2:D I\n*CAP\n1 r2:D 1.0\n*END\n' > $(SELFTEST_DIR)/scan/partition.spef

SCAN_SELFTEST_ENV := FLAT_MODE=shift FLAT_INSTANCES=u_part0 \
	FLAT_LIBERTY="$(SELFTEST_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(SELFTEST_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
	FLAT_TOP_NETLIST=$(SELFTEST_DIR)/scan/top.v FLAT_PARTITION_NETLIST=$(SELFTEST_DIR)/scan/partition.v \
	FLAT_TOP_SPEF=$(SELFTEST_DIR)/design/top.spef FLAT_PARTITION_SPEF=$(SELFTEST_DIR)/scan/partition.spef

# Bad inputs: a level folder without databases, sign-off reports with a
# drop over its limit and one that is not JSON, a Vt mix over 32% and a
# floorplan that breaks its targets.
timing-selftest: timing-selftest-design
	@mkdir -p $(SELFTEST_DIR)/empty $(SELFTEST_DIR)/over/sptrsv_engine \
	    $(SELFTEST_DIR)/over/solve_partition $(SELFTEST_DIR)/broken/sptrsv_engine $(SELFTEST_DIR)/broken/solve_partition
	@printf '{"checks": {"ir": {"status": "fail", "figures": {"ir_drop_pct": 2.3}}}}\n' \
	    > $(SELFTEST_DIR)/over/sptrsv_engine/report.json
	@printf '{"checks": {"ir": {"status": "pass", "figures": {"ir_drop_pct": 0.3}}}}\n' \
	    > $(SELFTEST_DIR)/over/solve_partition/report.json
	@printf '{"checks": {"ir": \n' > $(SELFTEST_DIR)/broken/sptrsv_engine/report.json
	@cp $(SELFTEST_DIR)/over/solve_partition/report.json $(SELFTEST_DIR)/broken/solve_partition/report.json
	@$(call timing_expect_fail,$(PYTHON) scripts/timing/run.py --build $(SELFTEST_DIR)/flat --levels $(SELFTEST_DIR)/empty,$(SELFTEST_DIR)/flat.log,flat timing)
	@$(call timing_expect_fail,env FLAT_LIBERTY="$(SELFTEST_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(SELFTEST_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
	    FLAT_TOP_NETLIST=$(SELFTEST_DIR)/design/top.v FLAT_PARTITION_NETLIST=$(SELFTEST_DIR)/design/partition.v \
	    FLAT_SDC=$(SELFTEST_DIR)/design/bad.sdc FLAT_REPORTS=$(SELFTEST_DIR)/design/reports FLAT_INSTANCES=u_part0 \
	    FLAT_TOP_SPEF=$(SELFTEST_DIR)/design/top.spef FLAT_PARTITION_SPEF=$(SELFTEST_DIR)/design/partition.spef \
	    sta -no_splash -threads 1 -exit scripts/timing/flat_sta.tcl,$(SELFTEST_DIR)/flat_sta.log,flat_sta.tcl over its limits)
	@grep -q "^FAIL skew: .* without derates" $(SELFTEST_DIR)/flat_sta.log || { echo "selftest: flat_sta.tcl gave no FAIL skew line, see $(SELFTEST_DIR)/flat_sta.log"; exit 1; }
	@grep "^FAIL skew" $(SELFTEST_DIR)/flat_sta.log
	@$(call timing_expect_fail,env $(SCAN_SELFTEST_ENV) FLAT_SDC=$(SELFTEST_DIR)/scan/held.sdc FLAT_REPORTS=$(SELFTEST_DIR)/scan/held \
	    sta -no_splash -threads 1 -exit scripts/timing/flat_sta.tcl,$(SELFTEST_DIR)/scan_held.log,flat_sta.tcl with scan_en held)
	@grep -q "^FAIL scan_en" $(SELFTEST_DIR)/scan_held.log || { echo "selftest: flat_sta.tcl gave no FAIL scan_en line, see $(SELFTEST_DIR)/scan_held.log"; exit 1; }
	@env $(SCAN_SELFTEST_ENV) FLAT_SDC=$(SELFTEST_DIR)/scan/free.sdc FLAT_REPORTS=$(SELFTEST_DIR)/scan/free \
	    sta -no_splash -threads 1 -exit scripts/timing/flat_sta.tcl > $(SELFTEST_DIR)/scan_free.log 2>&1; \
	    grep "^PASS scan_en" $(SELFTEST_DIR)/scan_free.log || { echo "selftest: flat_sta.tcl did not time scan_en when free, see $(SELFTEST_DIR)/scan_free.log"; exit 1; }
	@$(call timing_expect_fail,$(PYTHON) scripts/power/ir_sum.py --build $(SELFTEST_DIR)/ir_over --signoff $(SELFTEST_DIR)/over,$(SELFTEST_DIR)/ir_over.log,ir_sum over its limit)
	@$(call timing_expect_fail,$(PYTHON) scripts/power/ir_sum.py --build $(SELFTEST_DIR)/ir_broken --signoff $(SELFTEST_DIR)/broken,$(SELFTEST_DIR)/ir_broken.log,ir_sum on an unreadable report)
	@$(call timing_expect_fail,$(PYTHON) scripts/check_vt.py tests/cases/vt_bad/placed.def,$(SELFTEST_DIR)/vt.log,check_vt)
	@$(call timing_expect_fail,$(PYTHON) scripts/check_vt.py $(SELFTEST_DIR)/empty/6_final.odb,$(SELFTEST_DIR)/vt_missing.log,check_vt on a missing database)
	@$(call timing_expect_fail,$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --settings flow/solve_partition/floorplan_settings.tcl --chains tests/cases/floorplan_bad/chains.txt,$(SELFTEST_DIR)/floorplan.log,check_floorplan)
	@$(call timing_expect_fail,$(PYTHON) scripts/check_floorplan.py --odb $(SELFTEST_DIR)/empty/6_final.odb \
	    --settings flow/solve_partition/floorplan_settings.tcl,$(SELFTEST_DIR)/floorplan_missing.log,check_floorplan on a missing database)
