# ----------------------------------------------------------------------
# config.mk
# Solve partition settings for ORFS synthesis
# ----------------------------------------------------------------------

ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
endif
RTL_DIR ?= $(PROJECT_ROOT)/rtl

# ======================================================================
# Design
# ======================================================================

export DESIGN_NAME        = solve_partition
export DESIGN_NICKNAME    = solve_partition
export PLATFORM           = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(RTL_DIR)/sptrsv_pkg.sv \
                            $(filter-out %/sptrsv_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/solve_partition/solve_partition.sdc

# ======================================================================
# Macros
# ======================================================================

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ======================================================================
# Libraries and corners
# ======================================================================

# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is
# held to 32% of instances and is counted after placement.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ======================================================================
# Synthesis
# ======================================================================

# The stock adder map (FAx1, HAxp5) gives slow carry chains at the slow
# corner. Leave adders to ABC, and run ABC once, after flop mapping.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 0
