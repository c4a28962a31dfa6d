# ----------------------------------------------------------------------
# config.mk
# Engine top settings for ORFS synthesis
# ----------------------------------------------------------------------

ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
endif
RTL_DIR ?= $(PROJECT_ROOT)/rtl

# ======================================================================
# Design
# ======================================================================

export DESIGN_NAME        = sptrsv_engine
export DESIGN_NICKNAME    = sptrsv_engine
export PLATFORM           = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(RTL_DIR)/sptrsv_pkg.sv \
                            $(filter-out %/sptrsv_pkg.sv %/solve_partition.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
                            $(PARTITION_STUB)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/sptrsv_engine/sptrsv_engine.sdc

# The partition is hardened on its own and enters the top as a macro.
# Its ports come from a stub written from its netlist, because the
# frontend passes the RTL's generate variables to a blackboxed module
# as parameters that the netlist readers then reject.
PARTITION_STUB           ?= $(PROJECT_ROOT)/build/solve_partition/solve_partition_stub.v
export SYNTH_BLACKBOXES   = solve_partition

# ======================================================================
# Macros
# ======================================================================

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# ======================================================================
# Libraries and corners
# ======================================================================

export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ======================================================================
# Synthesis
# ======================================================================

export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 0
