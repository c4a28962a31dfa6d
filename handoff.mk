# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels
# ----------------------------------------------------------------------

# Each level's views are gathered in one folder: GDS, abstract LEF,
# Liberty at SS, TT and FF, final netlist, SPEF and one SDC per mode.
# The platform's extraction rules hold one corner, so one SPEF serves
# all three timing corners.

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_MODES     := func shift capture mbist
PARTITION_HANDOFF := $(HANDOFF_DIR)/solve_partition
ENGINE_HANDOFF    := $(HANDOFF_DIR)/sptrsv_engine

.PHONY: handoff handoff-top

# Mode constraints written out on the final database:
# $(call handoff_sdc,LEVEL,LEVEL_DIR,ENVIRONMENT,INPUTS)
handoff_sdc = $(STAGE) --name handoff-sdc-$(1) --log $(2)/handoff_sdc.log \
	$(foreach mode,$(HANDOFF_MODES),--output $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
	$(foreach file,$(2)/6_final.odb $(2)/6_final.spef flow/scripts/handoff_sdc.tcl $(sort $(wildcard constraints/$(1)/*.sdc)) $(4),--input $(file)) -- \
	sh -c 'for mode in $(HANDOFF_MODES); do \
	    $(call stage_env,$(1)) $(3) INPUT_DB=$(2)/6_final.odb INPUT_SPEF=$(2)/6_final.spef \
	    SDC_MODE_FILE=constraints/$(1)/$$mode.sdc OUTPUT_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
	    $(OPENROAD) flow/scripts/handoff_sdc.tcl || exit 1; done'

# Layout, netlist and parasitics of the final database:
# $(call handoff_files,LEVEL,LEVEL_DIR)
handoff_files = $(STAGE) --name handoff-files-$(1) --log $(2)/handoff_files.log \
	$(foreach kind,gds v spef,--output $(HANDOFF_DIR)/$(1)/$(1).$(kind)) \
	$(foreach kind,gds v spef,--input $(2)/6_final.$(kind)) -- \
	sh -c '$(foreach kind,gds v spef,cp $(2)/6_final.$(kind) $(HANDOFF_DIR)/$(1)/$(1).$(kind) && ) true'

# ======================================================================
# Both levels
# ======================================================================

# The partition's abstract and Liberty are those of handoff-partition,
# which the top's own stages read.
handoff: handoff-partition handoff-top
	$(call handoff_sdc,solve_partition,$(PARTITION_DIR),,)
	$(call handoff_files,solve_partition,$(PARTITION_DIR))
	$(STAGE) --name handoff-views-partition --log $(PARTITION_DIR)/handoff_views.log \
	    $(foreach file,solve_partition.lef $(foreach corner,slow typical fast,solve_partition_$(corner).lib),--output $(PARTITION_HANDOFF)/$(file)) \
	    $(foreach file,solve_partition.lef $(foreach corner,slow typical fast,solve_partition_$(corner).lib),--input $(PARTITION_DIR)/$(file)) -- \
	    cp $(foreach file,solve_partition.lef $(foreach corner,slow typical fast,solve_partition_$(corner).lib),$(PARTITION_DIR)/$(file)) $(PARTITION_HANDOFF)/

# ======================================================================
# Engine top
# ======================================================================

# Each corner is written in a session of its own with the partition's
# view of that corner. The abstract gives the M8 and M9 mesh as supply
# pins.
TOP_VIEW_INPUTS := $(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/6_final.spef flow/scripts/views.tcl flow/scripts/supply_pins.tcl constraints/sptrsv_engine/sptrsv_engine.sdc

handoff-top: finish-top handoff-partition
	$(STAGE) --name handoff-top-slow --log $(ENGINE_DIR)/handoff_slow.log \
	    --output $(ENGINE_HANDOFF)/sptrsv_engine_slow.lib --output $(ENGINE_HANDOFF)/sptrsv_engine.lef \
	    $(foreach file,$(TOP_VIEW_INPUTS) $(PARTITION_DIR)/solve_partition_slow.lib,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/6_final.odb INPUT_SPEF=$(ENGINE_DIR)/6_final.spef \
	    VIEW_CORNER=slow VIEW_CLOCK_TREE=1 VIEW_INPUT_SLEW=320 VIEW_SUPPLY_LAYERS="M8 M9" \
	    OUTPUT_LIB=$(ENGINE_HANDOFF)/sptrsv_engine_slow.lib OUTPUT_LEF=$(ENGINE_HANDOFF)/sptrsv_engine.lef \
	    $(OPENROAD) flow/scripts/views.tcl
	$(STAGE) --name handoff-top-fast --log $(ENGINE_DIR)/handoff_fast.log \
	    --output $(ENGINE_HANDOFF)/sptrsv_engine_fast.lib \
	    $(foreach file,$(TOP_VIEW_INPUTS) $(PARTITION_DIR)/solve_partition_fast.lib,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/6_final.odb INPUT_SPEF=$(ENGINE_DIR)/6_final.spef \
	    VIEW_CORNER=fast VIEW_CLOCK_TREE=1 VIEW_INPUT_SLEW=320 \
	    OUTPUT_LIB=$(ENGINE_HANDOFF)/sptrsv_engine_fast.lib \
	    $(OPENROAD) flow/scripts/views.tcl
	$(STAGE) --name handoff-top-typical --log $(ENGINE_DIR)/handoff_typical.log \
	    --output $(ENGINE_HANDOFF)/sptrsv_engine_typical.lib \
	    $(foreach file,$(TOP_VIEW_INPUTS) $(PARTITION_DIR)/solve_partition_typical.lib,--input $(file)) -- \
	    $(call stage_env,sptrsv_engine) $(ENGINE_VIEWS) INPUT_DB=$(ENGINE_DIR)/6_final.odb INPUT_SPEF=$(ENGINE_DIR)/6_final.spef \
	    VIEW_CORNER=typical VIEW_CLOCK_TREE=1 VIEW_INPUT_SLEW=320 \
	    OUTPUT_LIB=$(ENGINE_HANDOFF)/sptrsv_engine_typical.lib \
	    $(OPENROAD) flow/scripts/views.tcl
	$(call handoff_sdc,sptrsv_engine,$(ENGINE_DIR),$(ENGINE_VIEWS),$(VIEW_FILES))
	$(call handoff_files,sptrsv_engine,$(ENGINE_DIR))
