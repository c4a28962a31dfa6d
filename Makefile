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

.PHONY: all ci bench mutants coverage early unit mbist-fault cases signoff clean

all: place-partition

include flow.mk
include model.mk

# ---------------------------------------------------------------- tests
unit:
	$(PYTHON) tests/unit/arith/run.py build/unit/arith

mbist-fault:
	$(PYTHON) tests/mbist_fault/run.py --build build/mbist_fault

cases:
	$(PYTHON) model/workloads.py --out tests/cases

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

# ---------------------------------------------------------------- CI
ci:
	$(PYTHON) scripts/ci.py --threads $(THREADS)

# ---------------------------------------------------------------- sign-off
# The top has no clock-tree or routing stage yet, so its run fails at
# every check after placement.
signoff:
	$(MAKE) finish-partition place-top
	signoff run signoff/$(PARTITION).toml
	signoff run signoff/$(TOP).toml

clean:
	rm -rf build/*
