# ----------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan, power grid, placement and routing targets
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build
FLOW_CORES  ?= 6
FLOW_PIN    ?=
PYTHON      ?= python3
RTL_DIR     ?= $(CURDIR)/rtl

# The platform sets DONT_USE_CELLS itself, so it goes on the command
# line. DFFHQx4 has no scan twin, which leaves flops to DFFHQN (SDFH).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PARTITION_DIR := $(BUILD)/solve_partition
ENGINE_DIR    := $(BUILD)/sptrsv_engine
RTL_FILES     := $(RTL_DIR)/sptrsv_pkg.sv $(filter-out %/sptrsv_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
STAGE         := env NUM_CORES=$(FLOW_CORES) $(PYTHON) scripts/flow/stage.py
OPENROAD      := $(FLOW_PIN) openroad -exit -no_init -threads $(FLOW_CORES)
STAGE_TCL     := flow/scripts/load.tcl
SCAN_TCL      := flow/scripts/load.tcl flow/scripts/scan_clock.tcl

# ORFS for one level: $(call orfs,LEVEL,TARGETS)
orfs = $(FLOW_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_ROOT=$(CURDIR) RTL_DIR=$(RTL_DIR) \
	WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) NUM_CORES=$(FLOW_CORES) \
	PARTITION_STUB=$(abspath $(PARTITION_DIR)/solve_partition_stub.v) \
	"DONT_USE_CELLS=$(FLOW_DONT_USE)" $(2)
orfs_results = $(abspath $(BUILD)/$(1)/orfs)/results/asap7/$(1)/base
orfs_objects = $(abspath $(BUILD)/$(1)/orfs)/objects/asap7/$(1)/base
orfs_reports = $(abspath $(BUILD)/$(1)/orfs)/reports/asap7/$(1)/base

# Environment of the project's own stages: $(call stage_env,LEVEL)
stage_env = env NUM_CORES=$(FLOW_CORES) FLOW_VARS=$(abspath $(BUILD)/$(1)/vars.tcl) \
	SDC=$(CURDIR)/constraints/$(1)/$(1).sdc \
	FLOORPLAN_SETTINGS=$(CURDIR)/flow/$(1)/floorplan_settings.tcl \
	REPORT_DIR=$(abspath $(BUILD)/$(1))

.PHONY: synth-partition place-partition cts-partition route-partition eco-partition eco-setup-partition eco-drc-partition reroute-partition eco-ir-partition finish-partition
.PHONY: handoff-partition synth-top place-top cts-top route-top eco-setup-top eco-hold-top eco-vt-hold-top grid-top finish-top
.PHONY: check-floorplan-partition check-floorplan-top check-floorplan-selftest check-scan-enable-selftest ci-flow ports-600ps ports-600ps-final
.PHONY: check-eco-wires-partition check-eco-wires-top check-eco-wires-selftest

# ======================================================================
# Partition
# ======================================================================

# Synthesis takes its clock from ABC_CLOCK_PERIOD_IN_PS in the level's
# settings, so the constraints are no input of it.
synth-partition:
	@mkdir -p $(PARTITION_DIR)
	$(STAGE) --name synth-partition --log $(PARTITION_DIR)/synth.log \
	    --output $(PARTITION_DIR)/1_synth.v --output $(PARTITION_DIR)/vars.tcl \
	    $(foreach file,$(RTL_FILES) flow/solve_partition/config.mk,--input $(file)) -- \
	    sh -c '$(call orfs,solve_partition,clean_synth) && \
	           $(call orfs,solve_partition,$(call orfs_results,solve_partition)/1_2_yosys.v vars) && \
	           cp $(call orfs_results,solve_partition)/1_2_yosys.v $(PARTITION_DIR)/1_synth.v && \
	           cp $(call orfs_reports,solve_partition)/synth_stat.txt $(PARTITION_DIR)/synth_stat.txt && \
	           cp $(call orfs_objects,solve_partition)/vars.tcl $(PARTITION_DIR)/vars.tcl'
	$(STAGE) --name stub-partition --log $(PARTITION_DIR)/stub.log \
	    --output $(PARTITION_DIR)/solve_partition_stub.v --input $(PARTITION_DIR)/1_synth.v -- \
	    yosys -q -p "read_verilog -lib $(PARTITION_DIR)/1_synth.v; write_verilog -blackboxes $(PARTITION_DIR)/solve_partition_stub.v"

place-partition: synth-partition
	$(STAGE) --name floorplan-partition --log $(PARTITION_DIR)/floorplan.log \
	    --output $(PARTITION_DIR)/floorplan.odb \
	    $(foreach file,$(PARTITION_DIR)/1_synth.v $(PARTITION_DIR)/vars.tcl $(STAGE_TCL) flow/scripts/floorplan_partition.tcl flow/solve_partition/floorplan_settings.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) NETLIST=$(PARTITION_DIR)/1_synth.v OUTPUT_DB=$(PARTITION_DIR)/floorplan.odb \
	    $(OPENROAD) flow/scripts/floorplan_partition.tcl
	$(STAGE) --name power-grid-partition --log $(PARTITION_DIR)/power_grid.log \
	    --output $(PARTITION_DIR)/power_grid.odb \
	    $(foreach file,$(PARTITION_DIR)/floorplan.odb flow/scripts/power_grid_partition.tcl,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/floorplan.odb OUTPUT_DB=$(PARTITION_DIR)/power_grid.odb \
	    $(OPENROAD) flow/scripts/power_grid_partition.tcl
	$(STAGE) --name scan-swap-partition --log $(PARTITION_DIR)/scan_swap.log \
	    --output $(PARTITION_DIR)/scan_swap.odb \
	    $(foreach file,$(PARTITION_DIR)/power_grid.odb $(SCAN_TCL) flow/scripts/scan_swap.tcl,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/power_grid.odb OUTPUT_DB=$(PARTITION_DIR)/scan_swap.odb \
	    SCAN_LEVEL=partition $(OPENROAD) flow/scripts/scan_swap.tcl
	$(STAGE) --name place-partition --log $(PARTITION_DIR)/place.log \
	    --output $(PARTITION_DIR)/3_place.odb --output $(PARTITION_DIR)/place.rpt \
	    $(foreach file,$(PARTITION_DIR)/scan_swap.odb flow/scripts/place.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/scan_swap.odb OUTPUT_DB=$(PARTITION_DIR)/3_place.odb \
	    PLACE_DENSITY=0.62 $(OPENROAD) flow/scripts/place.tcl
	$(STAGE) --name scan-stitch-partition --log $(PARTITION_DIR)/scan_stitch.log \
	    --output $(PARTITION_DIR)/3_stitched.odb --output $(PARTITION_DIR)/3_stitched.v --output $(PARTITION_DIR)/scan_chains.rpt \
	    $(foreach file,$(PARTITION_DIR)/3_place.odb $(SCAN_TCL) flow/scripts/scan_stitch.tcl,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/3_place.odb OUTPUT_DB=$(PARTITION_DIR)/3_stitched.odb \
	    OUTPUT_NETLIST=$(PARTITION_DIR)/3_stitched.v SCAN_LEVEL=partition $(OPENROAD) flow/scripts/scan_stitch.tcl
	$(STAGE) --name port-buffers-partition --log $(PARTITION_DIR)/port_buffers.log \
	    --output $(PARTITION_DIR)/3_buffered.odb --output $(PARTITION_DIR)/port_buffers.rpt \
	    $(foreach file,$(PARTITION_DIR)/3_stitched.odb $(STAGE_TCL) flow/scripts/port_check.tcl flow/scripts/port_buffers.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/3_stitched.odb OUTPUT_DB=$(PARTITION_DIR)/3_buffered.odb \
	    $(OPENROAD) flow/scripts/port_buffers.tcl

cts-partition: place-partition
	$(STAGE) --name cts-partition --log $(PARTITION_DIR)/cts.log \
	    --output $(PARTITION_DIR)/4_cts.odb --output $(PARTITION_DIR)/cts.rpt \
	    $(foreach file,$(PARTITION_DIR)/3_buffered.odb $(STAGE_TCL) flow/scripts/port_check.tcl flow/scripts/cts.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/3_buffered.odb OUTPUT_DB=$(PARTITION_DIR)/4_cts.odb \
	    $(OPENROAD) flow/scripts/cts.tcl

route-partition: cts-partition
	$(STAGE) --name route-partition --log $(PARTITION_DIR)/route.log \
	    --output $(PARTITION_DIR)/5_route.odb --output $(PARTITION_DIR)/5_route.spef --output $(PARTITION_DIR)/route.rpt \
	    $(foreach file,$(PARTITION_DIR)/4_cts.odb $(STAGE_TCL) flow/scripts/route.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/4_cts.odb OUTPUT_DB=$(PARTITION_DIR)/5_route.odb \
	    ROUTE_TOP_LAYER=M6 ROUTE_SLEW_MARGIN=10 ROUTE_SETUP_MARGIN=15 ROUTE_HOLD_MARGIN=12 \
	    $(OPENROAD) flow/scripts/route.tcl

# Scan-enable leaves, input port buffers and clock leaves on the routed
# database, rerouted in place
eco-partition: route-partition
	$(STAGE) --name eco-partition --log $(PARTITION_DIR)/eco.log \
	    --output $(PARTITION_DIR)/5_eco.odb --output $(PARTITION_DIR)/5_eco.spef --output $(PARTITION_DIR)/eco.rpt \
	    --output $(PARTITION_DIR)/eco_rerouted.txt \
	    $(foreach file,$(PARTITION_DIR)/5_route.odb $(PARTITION_DIR)/5_route.spef flow/scripts/eco_procs.tcl flow/scripts/eco.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/5_route.odb INPUT_SPEF=$(PARTITION_DIR)/5_route.spef \
	    OUTPUT_DB=$(PARTITION_DIR)/5_eco.odb OUTPUT_SPEF=$(PARTITION_DIR)/5_eco.spef \
	    ECO_LOG=$(PARTITION_DIR)/eco.log ROUTE_TOP_LAYER=M6 $(OPENROAD) flow/scripts/eco.tcl

# Setup repair of the last misses on the routed database, rerouted in place
eco-setup-partition: eco-partition
	$(STAGE) --name eco-setup-partition --log $(PARTITION_DIR)/eco_setup.log \
	    --output $(PARTITION_DIR)/5_eco_setup.odb --output $(PARTITION_DIR)/5_eco_setup.spef --output $(PARTITION_DIR)/eco_setup.rpt \
	    --output $(PARTITION_DIR)/eco_setup_rerouted.txt \
	    $(foreach file,$(PARTITION_DIR)/5_eco.odb $(PARTITION_DIR)/5_eco.spef $(STAGE_TCL) flow/scripts/eco_procs.tcl flow/scripts/eco_setup.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/5_eco.odb INPUT_SPEF=$(PARTITION_DIR)/5_eco.spef \
	    OUTPUT_DB=$(PARTITION_DIR)/5_eco_setup.odb OUTPUT_SPEF=$(PARTITION_DIR)/5_eco_setup.spef \
	    ECO_LOG=$(PARTITION_DIR)/eco_setup.log ROUTE_TOP_LAYER=M6 $(OPENROAD) flow/scripts/eco_setup.tcl

# Routing violations left by the rounds above, rerouted in place after
# a check of the whole die
eco-drc-partition: eco-setup-partition
	$(STAGE) --name eco-drc-partition --log $(PARTITION_DIR)/eco_drc.log \
	    --output $(PARTITION_DIR)/5_eco_drc.odb --output $(PARTITION_DIR)/eco_drc.rpt \
	    --output $(PARTITION_DIR)/eco_drc_rerouted.txt \
	    $(foreach file,$(PARTITION_DIR)/5_eco_setup.odb $(STAGE_TCL) flow/scripts/eco_procs.tcl flow/scripts/eco_drc.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/5_eco_setup.odb \
	    OUTPUT_DB=$(PARTITION_DIR)/5_eco_drc.odb \
	    ECO_LOG=$(PARTITION_DIR)/eco_drc.log $(OPENROAD) flow/scripts/eco_drc.tcl

# The ECO rounds' placement routed again in full, every wire checked
# against every other (reroute.tcl says why). eco-drc-partition above
# stays for its record (run R22) and is not on the way to the finish.
reroute-partition: eco-setup-partition
	$(STAGE) --name reroute-partition --log $(PARTITION_DIR)/reroute.log \
	    --output $(PARTITION_DIR)/5_reroute.odb --output $(PARTITION_DIR)/5_reroute.spef --output $(PARTITION_DIR)/reroute.rpt \
	    $(foreach file,$(PARTITION_DIR)/5_eco_setup.odb $(STAGE_TCL) flow/scripts/reroute.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/5_eco_setup.odb \
	    OUTPUT_DB=$(PARTITION_DIR)/5_reroute.odb OUTPUT_SPEF=$(PARTITION_DIR)/5_reroute.spef \
	    ROUTE_TOP_LAYER=M6 $(OPENROAD) flow/scripts/reroute.tcl

# The IR round reads the setup round's database. Since the ECO rounds
# check the held wires beside each rerouted one and route those again
# (eco_procs.tcl), the partition so made passes its sign-off, routing and
# drc included (run R36), without the full reroute of 6,074 s.
# PARTITION_REROUTE=1 puts the reroute back ahead of the IR round.
PARTITION_REROUTE ?= 0
ifeq ($(PARTITION_REROUTE),1)
IR_INPUT := $(PARTITION_DIR)/5_reroute
IR_AFTER := reroute-partition
else
IR_INPUT := $(PARTITION_DIR)/5_eco_setup
IR_AFTER := eco-setup-partition
endif

# Clock delay buffers that legalization put beside a memory's edge, on
# the ends of rows that the grid feeds from one side, move beside their
# drivers (eco_ir.tcl says why), rerouted in place
eco-ir-partition: $(IR_AFTER)
	$(STAGE) --name eco-ir-partition --log $(PARTITION_DIR)/eco_ir.log \
	    --output $(PARTITION_DIR)/5_eco_ir.odb --output $(PARTITION_DIR)/5_eco_ir.spef --output $(PARTITION_DIR)/eco_ir.rpt \
	    --output $(PARTITION_DIR)/eco_ir_rerouted.txt \
	    $(foreach file,$(IR_INPUT).odb $(IR_INPUT).spef $(STAGE_TCL) flow/scripts/eco_procs.tcl flow/scripts/eco_ir.tcl constraints/solve_partition/solve_partition.sdc,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(IR_INPUT).odb INPUT_SPEF=$(IR_INPUT).spef \
	    OUTPUT_DB=$(PARTITION_DIR)/5_eco_ir.odb OUTPUT_SPEF=$(PARTITION_DIR)/5_eco_ir.spef \
	    ECO_LOG=$(PARTITION_DIR)/eco_ir.log ROUTE_TOP_LAYER=M6 $(OPENROAD) flow/scripts/eco_ir.tcl

# The finish reads the last ECO round's database. A sign-off run ahead
# of that round names an earlier stage's database here, with make's -o
# for the stages it skips.
PARTITION_ROUTED ?= $(PARTITION_DIR)/5_eco_ir.odb

finish-partition: eco-ir-partition
	$(STAGE) --name finish-partition --log $(PARTITION_DIR)/finish.log \
	    --output $(PARTITION_DIR)/6_final.odb --output $(PARTITION_DIR)/6_final.def \
	    --output $(PARTITION_DIR)/6_final.v --output $(PARTITION_DIR)/6_final.gds --output $(PARTITION_DIR)/6_final.spef \
	    $(foreach file,$(PARTITION_ROUTED) $(STAGE_TCL) flow/scripts/finish.tcl,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_ROUTED) OUTPUT_DB=$(PARTITION_DIR)/6_final.odb \
	    OUTPUT_DEF=$(PARTITION_DIR)/6_final.def OUTPUT_NETLIST=$(PARTITION_DIR)/6_final.v OUTPUT_GDS=$(PARTITION_DIR)/6_final.gds OUTPUT_SPEF=$(PARTITION_DIR)/6_final.spef \
	    $(OPENROAD) flow/scripts/finish.tcl

# Hand-off views of the finished partition, with its extracted parasitics
handoff-partition: finish-partition
	$(STAGE) --name handoff-partition-slow --log $(PARTITION_DIR)/handoff_slow.log \
	    --output $(PARTITION_DIR)/solve_partition_slow.lib --output $(PARTITION_DIR)/solve_partition.lef \
	    $(foreach file,$(PARTITION_DIR)/6_final.odb $(PARTITION_DIR)/6_final.spef flow/scripts/views.tcl,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/6_final.odb INPUT_SPEF=$(PARTITION_DIR)/6_final.spef \
	    VIEW_CORNER=slow VIEW_CLOCK_TREE=1 VIEW_INPUT_SLEW=320 VIEW_OBSTRUCT_OUTLINE=1 \
	    OUTPUT_LIB=$(PARTITION_DIR)/solve_partition_slow.lib OUTPUT_LEF=$(PARTITION_DIR)/solve_partition.lef \
	    $(OPENROAD) flow/scripts/views.tcl
	$(STAGE) --name handoff-partition-fast --log $(PARTITION_DIR)/handoff_fast.log \
	    --output $(PARTITION_DIR)/solve_partition_fast.lib \
	    $(foreach file,$(PARTITION_DIR)/6_final.odb $(PARTITION_DIR)/6_final.spef flow/scripts/views.tcl,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/6_final.odb INPUT_SPEF=$(PARTITION_DIR)/6_final.spef \
	    VIEW_CORNER=fast VIEW_CLOCK_TREE=1 VIEW_INPUT_SLEW=320 \
	    OUTPUT_LIB=$(PARTITION_DIR)/solve_partition_fast.lib \
	    $(OPENROAD) flow/scripts/views.tcl
	$(STAGE) --name handoff-partition-typical --log $(PARTITION_DIR)/handoff_typical.log \
	    --output $(PARTITION_DIR)/solve_partition_typical.lib \
	    $(foreach file,$(PARTITION_DIR)/6_final.odb $(PARTITION_DIR)/6_final.spef flow/scripts/views.tcl,--input $(file)) -- \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/6_final.odb INPUT_SPEF=$(PARTITION_DIR)/6_final.spef \
	    VIEW_CORNER=typical VIEW_CLOCK_TREE=1 VIEW_INPUT_SLEW=320 \
	    OUTPUT_LIB=$(PARTITION_DIR)/solve_partition_typical.lib \
	    $(OPENROAD) flow/scripts/views.tcl
	cp $(PARTITION_DIR)/6_final.v $(PARTITION_DIR)/solve_partition.v
	mkdir -p $(PARTITION_DIR)/constraints
	cp $(CURDIR)/constraints/solve_partition/*.sdc $(PARTITION_DIR)/constraints/

# ======================================================================
# Engine top
# ======================================================================

synth-top: synth-partition
	@mkdir -p $(ENGINE_DIR)
	$(STAGE) --name synth-top --log $(ENGINE_DIR)/synth.log \
	    --output $(ENGINE_DIR)/1_synth.v --output $(ENGINE_DIR)/vars.tcl \
	    $(foreach file,$(RTL_FILES) $(PARTITION_DIR)/solve_partition_stub.v flow/sptrsv_engine/config.mk,--input $(file)) -- \
	    sh -c '$(call orfs,sptrsv_engine,clean_synth) && \
	           $(call orfs,sptrsv_engine,$(call orfs_results,sptrsv_engine)/1_2_yosys.v vars) && \
	           cp $(call orfs_results,sptrsv_engine)/1_2_yosys.v $(ENGINE_DIR)/1_synth.v && \
	           cp $(call orfs_reports,sptrsv_engine)/synth_stat.txt $(ENGINE_DIR)/synth_stat.txt && \
	           cp $(call orfs_objects,sptrsv_engine)/vars.tcl $(ENGINE_DIR)/vars.tcl'

# The top is placed, clocked and routed against the finished partition's
# hand-off views, the same that its finish stage and sign-off read. The
# clock-tree stage's views, which let both levels route side by side in
# runs R18 and R19, put the partition's latest register 40 ps later than
# the routed partition does (318.0 against 277.3 ps, rise, SS), and the
# top's tree, balanced to them, missed flat skew and hold by that much.
ENGINE_VIEWS := PARTITION_VIEWS=$(abspath $(PARTITION_DIR))
VIEW_FILES   := $(addprefix $(PARTITION_DIR)/,solve_partition.lef solve_partition_slow.lib solve_partition_fast.lib)

place-top: synth-top handoff-partition
	$(STAGE) --name floorplan-top --log $(ENGINE_DIR)/floorplan.log \
	    --output $(ENGINE_DIR)/floorplan.odb \
	    $(foreach file,$(ENGINE_DIR)/1_synth.v $(ENGINE_DIR)/vars.tcl $(VIEW_FILES) $(STAGE_TCL) flow/scripts/floorplan_engine.tcl flow/sptrsv_engine/floorplan_settings.tcl constraints/sptrsv_engine/sptrsv_engine.sdc,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) NETLIST=$(ENGINE_DIR)/1_synth.v OUTPUT_DB=$(ENGINE_DIR)/floorplan.odb \
	    $(OPENROAD) flow/scripts/floorplan_engine.tcl
	$(STAGE) --name power-grid-top --log $(ENGINE_DIR)/power_grid.log \
	    --output $(ENGINE_DIR)/power_grid.odb \
	    $(foreach file,$(ENGINE_DIR)/floorplan.odb flow/scripts/power_grid_engine.tcl,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/floorplan.odb OUTPUT_DB=$(ENGINE_DIR)/power_grid.odb \
	    $(OPENROAD) flow/scripts/power_grid_engine.tcl
	$(STAGE) --name scan-swap-top --log $(ENGINE_DIR)/scan_swap.log \
	    --output $(ENGINE_DIR)/scan_swap.odb \
	    $(foreach file,$(ENGINE_DIR)/power_grid.odb $(SCAN_TCL) flow/scripts/scan_swap.tcl,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/power_grid.odb OUTPUT_DB=$(ENGINE_DIR)/scan_swap.odb \
	    SCAN_LEVEL=top $(OPENROAD) flow/scripts/scan_swap.tcl
	$(STAGE) --name place-top --log $(ENGINE_DIR)/place.log \
	    --output $(ENGINE_DIR)/3_place.odb --output $(ENGINE_DIR)/place.rpt \
	    $(foreach file,$(ENGINE_DIR)/scan_swap.odb flow/scripts/place.tcl constraints/sptrsv_engine/sptrsv_engine.sdc,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/scan_swap.odb OUTPUT_DB=$(ENGINE_DIR)/3_place.odb \
	    PLACE_DENSITY=0.62 PLACE_PORT_BUFFERS=1 $(OPENROAD) flow/scripts/place.tcl
	$(STAGE) --name scan-stitch-top --log $(ENGINE_DIR)/scan_stitch.log \
	    --output $(ENGINE_DIR)/3_stitched.odb --output $(ENGINE_DIR)/3_stitched.v --output $(ENGINE_DIR)/scan_chains.rpt \
	    $(foreach file,$(ENGINE_DIR)/3_place.odb $(SCAN_TCL) flow/scripts/scan_stitch.tcl,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/3_place.odb OUTPUT_DB=$(ENGINE_DIR)/3_stitched.odb \
	    OUTPUT_NETLIST=$(ENGINE_DIR)/3_stitched.v SCAN_LEVEL=top $(OPENROAD) flow/scripts/scan_stitch.tcl

# The top's tree has a trunk of its own to the partitions, with its
# registers delayed to the partitions' internal latency.
cts-top: place-top
	$(STAGE) --name cts-top --log $(ENGINE_DIR)/cts.log \
	    --output $(ENGINE_DIR)/4_cts.odb --output $(ENGINE_DIR)/cts.rpt \
	    $(foreach file,$(ENGINE_DIR)/3_stitched.odb $(VIEW_FILES) $(STAGE_TCL) flow/scripts/cts_engine.tcl constraints/sptrsv_engine/sptrsv_engine.sdc,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/3_stitched.odb OUTPUT_DB=$(ENGINE_DIR)/4_cts.odb \
	    $(OPENROAD) flow/scripts/cts_engine.tcl

# Hold is repaired to 18 ps at global route. A 30 ps margin (run R37)
# found 7,780 endpoints, inserted 5,591 buffers in 77 min and left setup
# at -72.1 ps, and the swap round could not mend that by Vt alone.
# Misses that the extraction shows are left to the hold round below.
route-top: cts-top
	$(STAGE) --name route-top --log $(ENGINE_DIR)/route.log \
	    --output $(ENGINE_DIR)/5_route.odb --output $(ENGINE_DIR)/5_route.spef --output $(ENGINE_DIR)/route.rpt \
	    $(foreach file,$(ENGINE_DIR)/4_cts.odb $(VIEW_FILES) $(STAGE_TCL) flow/scripts/route.tcl constraints/sptrsv_engine/sptrsv_engine.sdc,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/4_cts.odb OUTPUT_DB=$(ENGINE_DIR)/5_route.odb \
	    ROUTE_TOP_LAYER=M7 ROUTE_SLEW_MARGIN=30 ROUTE_SETUP_MARGIN=30 ROUTE_HOLD_MARGIN=18 \
	    $(OPENROAD) flow/scripts/route.tcl

# Setup, hold and slew repair of the last misses on the routed
# database by threshold-voltage swaps alone, which keep every wire. The
# full round of run R23 rerouted 251 nets in two attempts and left 51
# corner-spacing markers; with ten attempts its reroute did not converge
# (197, 90, 70, 75, 90, 108, 129, 154 and 189 nets, stopped after 3 h).
eco-setup-top: route-top
	$(STAGE) --name eco-setup-top --log $(ENGINE_DIR)/eco_setup.log \
	    --output $(ENGINE_DIR)/5_eco_setup.odb --output $(ENGINE_DIR)/5_eco_setup.spef --output $(ENGINE_DIR)/eco_setup.rpt \
	    --output $(ENGINE_DIR)/eco_setup_rerouted.txt --output $(ENGINE_DIR)/eco_swaps.txt \
	    $(foreach file,$(ENGINE_DIR)/5_route.odb $(ENGINE_DIR)/5_route.spef $(VIEW_FILES) $(STAGE_TCL) flow/scripts/eco_procs.tcl flow/scripts/eco_swaps.tcl flow/scripts/eco_setup.tcl flow/scripts/eco_apply_swaps.tcl constraints/sptrsv_engine/sptrsv_engine.sdc,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/5_route.odb INPUT_SPEF=$(ENGINE_DIR)/5_route.spef \
	    OUTPUT_DB=$(ENGINE_DIR)/5_eco_setup.odb OUTPUT_SPEF=$(ENGINE_DIR)/5_eco_setup.spef \
	    ECO_LOG=$(ENGINE_DIR)/eco_setup.log ROUTE_TOP_LAYER=M7 ECO_SWAP_ONLY=1 ECO_SWAP_HOLD_MARGIN=4 ECO_PIN_SLEW=120 ECO_SWAPS=$(ENGINE_DIR)/eco_swaps.txt \
	    sh -c '$(OPENROAD) flow/scripts/eco_setup.tcl && $(OPENROAD) flow/scripts/eco_apply_swaps.tcl'

# Hold buffers at the endpoints that sign-off's run named (hold_pins.txt),
# and tie cells for constant pins over their slew limit, each change's
# nets and those of its row neighbours rerouted in place with every
# other wire held (eco_procs.tcl). With no pin named, hold is repaired
# with a 4 ps margin instead. A database that needs neither passes
# through. The in-place route converges only for a few dozen nets: the
# router leaves held wires out of its corner spacing check, and a
# quarter of each attempt's nets and more stood too close to a held one.
# In run R38 the margin repair's 33 buffers brought 339 nets, of which
# 82 were left after the first attempt; with 67 buffers and 24 tie
# cells, 793 nets came down to 158, 89, 62 and 49 in four. With
# ECO_REROUTE=full the router reworked every net of R38's top and
# stopped at 76 violations after 64 passes, among them shorts of clock
# nets to the supply rails and to a partition.
eco-hold-top: eco-setup-top
	$(STAGE) --name eco-hold-top --log $(ENGINE_DIR)/eco_hold.log \
	    --output $(ENGINE_DIR)/5_eco_hold.odb --output $(ENGINE_DIR)/5_eco_hold.spef --output $(ENGINE_DIR)/eco_hold.rpt \
	    --output $(ENGINE_DIR)/eco_hold_rerouted.txt \
	    $(foreach file,$(ENGINE_DIR)/5_eco_setup.odb $(ENGINE_DIR)/5_eco_setup.spef $(VIEW_FILES) $(STAGE_TCL) flow/scripts/eco_procs.tcl flow/scripts/eco_ties.tcl flow/scripts/eco_hold.tcl flow/sptrsv_engine/hold_pins.txt constraints/sptrsv_engine/sptrsv_engine.sdc,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/5_eco_setup.odb INPUT_SPEF=$(ENGINE_DIR)/5_eco_setup.spef \
	    OUTPUT_DB=$(ENGINE_DIR)/5_eco_hold.odb OUTPUT_SPEF=$(ENGINE_DIR)/5_eco_hold.spef \
	    ECO_LOG=$(ENGINE_DIR)/eco_hold.log ECO_HOLD_MARGIN=4 ROUTE_TOP_LAYER=M7 \
	    ECO_HOLD_PINS=$(abspath flow/sptrsv_engine/hold_pins.txt) ECO_HOLD_CELL=BUFx2_ASAP7_75t_R \
	    $(OPENROAD) flow/scripts/eco_hold.tcl

# Hold misses left after the hold round's route are taken by Vt swaps,
# which move no cell and change no wire (eco_vt_hold.tcl)
eco-vt-hold-top: eco-hold-top
	$(STAGE) --name eco-vt-hold-top --log $(ENGINE_DIR)/eco_vt_hold.log \
	    --output $(ENGINE_DIR)/5_vt_hold.odb --output $(ENGINE_DIR)/eco_vt_hold.rpt \
	    $(foreach file,$(ENGINE_DIR)/5_eco_hold.odb $(ENGINE_DIR)/5_eco_hold.spef $(VIEW_FILES) $(STAGE_TCL) flow/scripts/eco_procs.tcl flow/scripts/eco_swaps.tcl flow/scripts/eco_vt_hold.tcl constraints/sptrsv_engine/sptrsv_engine.sdc,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/5_eco_hold.odb INPUT_SPEF=$(ENGINE_DIR)/5_eco_hold.spef \
	    OUTPUT_DB=$(ENGINE_DIR)/5_vt_hold.odb ECO_HOLD_SWAP_MARGIN=3 \
	    $(OPENROAD) flow/scripts/eco_vt_hold.tcl

# The supply mesh reads the Vt round's database; a run ahead of that
# round names an earlier database here, with make's -o for the rounds.
TOP_ROUTED ?= $(ENGINE_DIR)/5_vt_hold.odb

# The supply mesh is laid again on the routed database: M8 and M9 carry
# no signals, and the M1 to M7 shapes repeat the floorplan's.
grid-top: eco-vt-hold-top
	$(STAGE) --name grid-top --log $(ENGINE_DIR)/grid.log \
	    --output $(ENGINE_DIR)/5_grid.odb \
	    $(foreach file,$(TOP_ROUTED) $(VIEW_FILES) $(STAGE_TCL) flow/scripts/power_grid_engine.tcl flow/sptrsv_engine/floorplan_settings.tcl,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(TOP_ROUTED) OUTPUT_DB=$(ENGINE_DIR)/5_grid.odb \
	    $(OPENROAD) flow/scripts/power_grid_engine.tcl

finish-top: grid-top handoff-partition
	$(STAGE) --name finish-top --log $(ENGINE_DIR)/finish.log \
	    --output $(ENGINE_DIR)/6_final.odb --output $(ENGINE_DIR)/6_final.def \
	    --output $(ENGINE_DIR)/6_final.v --output $(ENGINE_DIR)/6_final.gds --output $(ENGINE_DIR)/6_final.spef \
	    $(foreach file,$(ENGINE_DIR)/5_grid.odb $(PARTITION_DIR)/6_final.gds $(PARTITION_DIR)/solve_partition.lef $(STAGE_TCL) flow/scripts/finish.tcl,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/5_grid.odb OUTPUT_DB=$(ENGINE_DIR)/6_final.odb \
	    OUTPUT_DEF=$(ENGINE_DIR)/6_final.def OUTPUT_NETLIST=$(ENGINE_DIR)/6_final.v OUTPUT_GDS=$(ENGINE_DIR)/6_final.gds \
	    OUTPUT_SPEF=$(ENGINE_DIR)/6_final.spef \
	    PARTITION_LEF=$(PARTITION_DIR)/solve_partition.lef PARTITION_GDS=$(PARTITION_DIR)/6_final.gds \
	    $(OPENROAD) flow/scripts/finish.tcl

# ======================================================================
# Checks
# ======================================================================

check-floorplan-partition: place-partition
	$(FLOW_PIN) openroad -exit -no_init -python scripts/check_floorplan.py \
	    --odb $(PARTITION_DIR)/3_stitched.odb --floorplan $(PARTITION_DIR)/floorplan.odb --settings flow/solve_partition/floorplan_settings.tcl \
	    --config flow/solve_partition/config.mk

check-floorplan-top: place-top
	$(FLOW_PIN) openroad -exit -no_init -python scripts/check_floorplan.py \
	    --odb $(ENGINE_DIR)/3_stitched.odb --floorplan $(ENGINE_DIR)/floorplan.odb --settings flow/sptrsv_engine/floorplan_settings.tcl \
	    --config flow/sptrsv_engine/config.mk

# The check must be seen to fail: a DEF with a macro turned the wrong
# way, a pin on the wrong edge and an uneven chain.
check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --settings flow/solve_partition/floorplan_settings.tcl \
	    --chains tests/cases/floorplan_bad/chains.txt > $(BUILD)/floorplan_selftest.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	    grep "FAIL" $(BUILD)/floorplan_selftest.log; echo "check_floorplan rejected the bad floorplan as expected"; \
	fi

# Each ECO round reroutes only the nets it lists. Every other net must
# keep its wiring exactly, and the power grid too.
eco_def = env FLOW_VARS=$(abspath $(dir $(1))vars.tcl) INPUT_DB=$(1) OUTPUT_DEF=$(2) \
	$(FLOW_PIN) openroad -exit -no_init scripts/flow/write_def.tcl > $(2).log 2>&1

check-eco-wires-partition: eco-drc-partition
	$(call eco_def,$(PARTITION_DIR)/5_route.odb,$(PARTITION_DIR)/5_route.def)
	$(call eco_def,$(PARTITION_DIR)/5_eco.odb,$(PARTITION_DIR)/5_eco.def)
	$(call eco_def,$(PARTITION_DIR)/5_eco_setup.odb,$(PARTITION_DIR)/5_eco_setup.def)
	$(PYTHON) scripts/flow/compare_wires.py $(PARTITION_DIR)/5_route.def $(PARTITION_DIR)/5_eco.def \
	    --rerouted $(PARTITION_DIR)/eco_rerouted.txt
	$(PYTHON) scripts/flow/compare_wires.py $(PARTITION_DIR)/5_eco.def $(PARTITION_DIR)/5_eco_setup.def \
	    --rerouted $(PARTITION_DIR)/eco_setup_rerouted.txt
	$(call eco_def,$(PARTITION_DIR)/5_eco_drc.odb,$(PARTITION_DIR)/5_eco_drc.def)
	$(PYTHON) scripts/flow/compare_wires.py $(PARTITION_DIR)/5_eco_setup.def $(PARTITION_DIR)/5_eco_drc.def \
	    --rerouted $(PARTITION_DIR)/eco_drc_rerouted.txt

check-eco-wires-top: eco-vt-hold-top
	$(call eco_def,$(ENGINE_DIR)/5_route.odb,$(ENGINE_DIR)/5_route.def)
	$(call eco_def,$(ENGINE_DIR)/5_eco_setup.odb,$(ENGINE_DIR)/5_eco_setup.def)
	$(PYTHON) scripts/flow/compare_wires.py $(ENGINE_DIR)/5_route.def $(ENGINE_DIR)/5_eco_setup.def \
	    --rerouted $(ENGINE_DIR)/eco_setup_rerouted.txt
	$(call eco_def,$(ENGINE_DIR)/5_eco_hold.odb,$(ENGINE_DIR)/5_eco_hold.def)
	$(PYTHON) scripts/flow/compare_wires.py $(ENGINE_DIR)/5_eco_setup.def $(ENGINE_DIR)/5_eco_hold.def \
	    --rerouted $(ENGINE_DIR)/eco_hold_rerouted.txt
	$(call eco_def,$(ENGINE_DIR)/5_vt_hold.odb,$(ENGINE_DIR)/5_vt_hold.def)
	$(PYTHON) scripts/flow/compare_wires.py $(ENGINE_DIR)/5_eco_hold.def $(ENGINE_DIR)/5_vt_hold.def \
	    --rerouted /dev/null

# The check must be seen to fail: a held net moved by one track
check-eco-wires-selftest:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/flow/compare_wires.py tests/cases/eco_wires_bad/before.def tests/cases/eco_wires_bad/after.def \
	    --rerouted tests/cases/eco_wires_bad/rerouted.txt > $(BUILD)/eco_wires_selftest.log 2>&1; then \
	    echo "compare_wires passed a moved held net"; exit 1; \
	else \
	    grep "FAIL\|changed" $(BUILD)/eco_wires_selftest.log; echo "compare_wires rejected the moved held net as expected"; \
	fi

# The check must be seen to fail: shift constraints that hold scan_en
# by case analysis, which leave every SE pin untimed.
SCAN_ENABLE_SELFTEST := $(PARTITION_DIR)/scan_enable_selftest

check-scan-enable-selftest: place-partition
	@mkdir -p $(SCAN_ENABLE_SELFTEST)
	@if $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/3_stitched.odb SDC_MODE_FILE=tests/cases/scan_en_held/shift.sdc \
	    REPORT_DIR=$(abspath $(SCAN_ENABLE_SELFTEST)) $(OPENROAD) scripts/flow/ci_check.tcl > $(SCAN_ENABLE_SELFTEST)/ci_check.log 2>&1; then \
	    echo "ci_check passed a held scan_en"; exit 1; \
	elif ! grep -q "^FAIL scan_en" $(SCAN_ENABLE_SELFTEST)/ci_check.log; then \
	    echo "ci_check failed without a FAIL scan_en line, see $(SCAN_ENABLE_SELFTEST)/ci_check.log"; exit 1; \
	else \
	    grep "^FAIL scan_en" $(SCAN_ENABLE_SELFTEST)/ci_check.log; echo "ci_check rejected the held scan_en as expected"; \
	fi

# Every mode's constraints on the placed partition: no unconstrained
# endpoint, no constraint that matches nothing, legal macros and every
# supply pin on the grid. Shift mode also times scan_en to every SE pin.
ci-flow: place-partition check-floorplan-selftest check-scan-enable-selftest
	@for mode in func shift capture mbist; do \
	    $(call stage_env,solve_partition) INPUT_DB=$(PARTITION_DIR)/3_stitched.odb SDC_MODE_FILE=constraints/solve_partition/$$mode.sdc \
	    $(OPENROAD) scripts/flow/ci_check.tcl > $(PARTITION_DIR)/ci_$$mode.log 2>&1 || { tail -20 $(PARTITION_DIR)/ci_$$mode.log; exit 1; }; \
	    if grep "not found" $(PARTITION_DIR)/ci_$$mode.log | grep -v "STA-1111"; then \
	        echo "ci-flow: $$mode constraints name objects that do not exist"; exit 1; fi; \
	    grep "^scan_en" $(PARTITION_DIR)/ci_$$mode.log || true; \
	    echo "ci-flow: $$mode constraints clean"; \
	done
	$(MAKE) --no-print-directory check-floorplan-partition

# Stream ports against the neighbour's 600 ps clock. It needs a
# database with a clock tree, and SPEF_SLOW and SPEF_FAST once routed.
PORTS_DB ?= $(ENGINE_DIR)/4_cts.odb

ports-600ps:
	$(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(PORTS_DB) SDC=$(CURDIR)/constraints/sptrsv_engine/func.sdc \
	    $(OPENROAD) scripts/flow/ports_600ps.tcl

# The same on the final database with its extraction at both corners
ports-600ps-final: finish-top
	$(MAKE) --no-print-directory ports-600ps PORTS_DB=$(ENGINE_DIR)/6_final.odb \
	    SPEF_SLOW=$(CURDIR)/$(ENGINE_DIR)/6_final.spef SPEF_FAST=$(CURDIR)/$(ENGINE_DIR)/6_final.spef

# ======================================================================
# Scan
# ======================================================================

.PHONY: check-chains check-chains-selftest shift-sim-partition shift-sim-top

# Balance is judged over all 40 chains, so it needs both levels
check-chains: place-partition place-top
	$(PYTHON) scripts/scan/check_chains.py \
	    --partition $(PARTITION_DIR)/scan_chains.rpt --top $(ENGINE_DIR)/scan_chains.rpt

# The check must be seen to fail: an empty chain, an overlong chain and
# a partition chain without its lockup latch.
check-chains-selftest:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/scan/check_chains.py --partition tests/scan/bad_partition_chains.rpt \
	    --top tests/scan/bad_top_chains.rpt > $(BUILD)/chains_selftest.log 2>&1; then \
	    echo "check_chains passed bad chain reports"; exit 1; \
	else \
	    grep FAIL $(BUILD)/chains_selftest.log; echo "check_chains rejected the bad chain reports as expected"; \
	fi

shift-sim-partition: place-partition
	$(FLOW_PIN) $(PYTHON) scripts/scan/shift_sim.py --netlist $(PARTITION_DIR)/3_stitched.v \
	    --chains $(PARTITION_DIR)/scan_chains.rpt --work $(PARTITION_DIR)/shift_sim

# The four partition copies are simulated from the partition's own
# netlist, so all 40 chains shift from the block pins.
shift-sim-top: place-partition place-top
	$(FLOW_PIN) $(PYTHON) scripts/scan/shift_sim.py --netlist $(ENGINE_DIR)/3_stitched.v \
	    --chains $(ENGINE_DIR)/scan_chains.rpt --partition-netlist $(PARTITION_DIR)/3_stitched.v \
	    --partition-chains $(PARTITION_DIR)/scan_chains.rpt --work $(ENGINE_DIR)/shift_sim

# ======================================================================
# Scan output gating
# ======================================================================

.PHONY: check-out-gate check-out-gate-selftest

check-out-gate: finish-partition
	$(FLOW_PIN) openroad -exit -no_init -python scripts/scan/check_out_gate.py --odb $(PARTITION_DIR)/6_final.odb

# The check must be seen to fail: the placed partition before stitching
# ties its scan outputs off.
check-out-gate-selftest: place-partition
	@if $(FLOW_PIN) openroad -exit -no_init -python scripts/scan/check_out_gate.py \
	    --odb $(PARTITION_DIR)/3_place.odb > $(BUILD)/out_gate_selftest.log 2>&1; then \
	    echo "check_out_gate passed ungated scan outputs"; exit 1; \
	else \
	    grep FAIL $(BUILD)/out_gate_selftest.log | head -3; echo "check_out_gate rejected the ungated partition as expected"; \
	fi

# ======================================================================
# Cells by unit
# ======================================================================

.PHONY: unit-cells

# The flow's synthesis is flat. A run of each level that keeps every
# module counts the units, and the table of the specification is
# generated from those counts and the flow's own totals.
UNIT_DIR       := $(BUILD)/unit_cells
TOP_UNIT_FILES := $(filter-out %/solve_partition.sv,$(RTL_FILES)) $(PARTITION_DIR)/solve_partition_stub.v

unit-cells: synth-partition synth-top
	$(STAGE) --name unit-cells-partition --log $(UNIT_DIR)/solve_partition.log \
	    --output $(UNIT_DIR)/solve_partition.json \
	    $(foreach file,$(RTL_FILES) $(PARTITION_DIR)/vars.tcl scripts/synth/unit_cells.tcl,--input $(file)) -- \
	    env FLOW_VARS=$(abspath $(PARTITION_DIR)/vars.tcl) UNIT_TOP=solve_partition UNIT_OUTPUT=$(UNIT_DIR)/solve_partition.json \
	    "UNIT_DONT_USE=$(FLOW_DONT_USE)" UNIT_BLACKBOXES= "UNIT_FILES=$(RTL_FILES)" \
	    $(FLOW_PIN) yosys -q -c scripts/synth/unit_cells.tcl
	$(STAGE) --name unit-cells-top --log $(UNIT_DIR)/sptrsv_engine.log \
	    --output $(UNIT_DIR)/sptrsv_engine.json \
	    $(foreach file,$(TOP_UNIT_FILES) $(ENGINE_DIR)/vars.tcl scripts/synth/unit_cells.tcl,--input $(file)) -- \
	    env FLOW_VARS=$(abspath $(ENGINE_DIR)/vars.tcl) UNIT_TOP=sptrsv_engine UNIT_OUTPUT=$(UNIT_DIR)/sptrsv_engine.json \
	    "UNIT_DONT_USE=$(FLOW_DONT_USE)" UNIT_BLACKBOXES=solve_partition "UNIT_FILES=$(TOP_UNIT_FILES)" \
	    $(FLOW_PIN) yosys -q -c scripts/synth/unit_cells.tcl
	$(PYTHON) scripts/synth/unit_table.py --stats $(UNIT_DIR) --levels $(BUILD)
