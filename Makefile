# ============================================================================
# Makefile : kangra_hds build, test and sign-off
# ============================================================================

SHELL          := /bin/bash
BUILD          ?= build
TRACKER_ENTRIES ?= 144
THREADS        ?= 8

.PHONY: all lint bench model synth floorplan place cts route final gds views \
        check early equiv ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
include tb/bench.mk

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Implementation (tool invocations live in tools/)
# ----------------------------------------------------------------------------
include tools/flow.mk
include tools/equiv.mk

# ----------------------------------------------------------------------------
# Sign-off and CI
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/kangra_hds.toml

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check: place
	tclsh tests/check_floorplan.tcl $(PLACED_DEF)

ci:
	bash tests/ci_steps.sh

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/bench $(BUILD)/signoff
