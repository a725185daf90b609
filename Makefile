# ============================================================================
# Makefile : kangra_hds build, test and sign-off
# ============================================================================

SHELL          := /bin/bash
BUILD          ?= build
TRACKER_ENTRIES ?= 152
THREADS        ?= 8

.PHONY: all lint bench model ring-proof ring-proof-case synth floorplan place cts \
        route final gds views check channels macro-channels channel-cases floorplan-cases spares revised-spares spare-cases spare-map clock-tree early equiv \
        equiv-frozen-open group-terms ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
include tb/bench.mk
include tests/gates/gates.mk

model:
	$(MAKE) -C model model

# Every entry of a page pool's ring is read once per write, for all inputs of
# the pool (about 6 minutes, outside CI). The case, a pool that reads its
# ring while empty, must fail the proof.
RING_PROOF_CASE := $(BUILD)/ring_proof_case

ring-proof:
	bash tests/ring_proof/run.sh $(BUILD)/ring_proof rtl

ring-proof-case:
	rm -rf $(RING_PROOF_CASE)
	mkdir -p $(RING_PROOF_CASE)
	cp -r rtl $(RING_PROOF_CASE)/rtl
	patch -d $(RING_PROOF_CASE) -p1 --no-backup-if-mismatch -s < tests/cases/bad_ring_read.patch
	@if bash tests/ring_proof/run.sh $(RING_PROOF_CASE)/proof $(RING_PROOF_CASE)/rtl > $(RING_PROOF_CASE)/run.log 2>&1; then \
	    echo "FAIL ring-proof-case: the proof passed a bad input"; exit 1; \
	elif grep -q 'failed assertion .*ring_read_written' $(RING_PROOF_CASE)/proof/ring.out; then \
	    echo "ok   ring-proof-case: failed as expected, $$(grep -m1 'failed assertion .*ring_read_written' $(RING_PROOF_CASE)/proof/ring.out | sed 's/^SBY [0-9:]* \[ring\] summary: *//')"; \
	else echo "FAIL ring-proof-case: failed for another reason, log $(RING_PROOF_CASE)/run.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Implementation (tool invocations live in tools/)
# ----------------------------------------------------------------------------
include tools/flow.mk
include tools/equiv.mk
include tools/views.mk
include tools/checks.mk
include tools/revision_flow.mk
include eco/revision.mk
include eco/metal.mk
include tools/metal_flow.mk
include tools/metal_equiv.mk

# ----------------------------------------------------------------------------
# Sign-off and CI
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/kangra_hds.toml

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check: place
	tclsh tests/check_floorplan.tcl $(PLACED_DEF)

channels: route
	tclsh tests/check_channels.tcl $(PLACED_DEF) $(REPORT_DIR)/route_congestion.rpt

# The channels counted on the frozen base stay counted at any width. The list
# is rewritten only when a new base is frozen.
macro-channels: route
	-WRITE_MACRO_CHANNELS=flow/macro_channels.txt tclsh tests/check_channels.tcl $(PLACED_DEF) $(REPORT_DIR)/route_congestion.rpt

channel-cases:
	bash tests/check_channel_cases.sh

floorplan-cases:
	bash tests/check_floorplan_cases.sh

# Spare cells stand where the floorplan put them, with their ties, clock and
# scan links, on the base and on the revised layout, which takes none.
SPARE_LIST ?= $(REPORT_DIR)/spares.txt

spares: final
	python3 tests/check_spares.py $(SPARE_LIST) $(FINAL_DEF)

revised-spares: revised-final
	python3 tests/check_spares.py $(SPARE_LIST) $(REVISED_FINAL_DEF)

# Outline, macros and spare clusters of the base, drawn to scale
SPARE_MAP := $(FINAL_DIR)/kangra_hds_spares.png

spare-map: $(SPARE_MAP)
$(SPARE_MAP): $(FINAL_DEF) flow/spare_map.py
	python3 flow/spare_map.py $(FINAL_DEF) $(SPARE_LIST) $(FLOW_HOME)/platforms/asap7/lef $(FINAL_DIR)/kangra_hds_spares_large.png
	magick $(FINAL_DIR)/kangra_hds_spares_large.png -resize 1000x $@

# The committed case first, then altered copies of the final layout.
spare-cases: final
	bash tests/check_spare_cases.sh
	bash tests/check_spare_cases.sh $(SPARE_LIST) $(FINAL_DEF) $(BUILD)/checks/spare_cases

clock-tree: final
	tclsh tests/check_clock_tree.tcl $(FINAL_DEF) $(FINAL_SPEF)

# The eight group terms of the tracker's message search must stay registers.
GROUP_TERMS_NETLIST ?= $(SYNTH_NETLIST)

group-terms: $(GROUP_TERMS_NETLIST)
	python3 tests/check_group_terms.py $(GROUP_TERMS_NETLIST)

ci:
	bash tests/ci_steps.sh

# Revision 1.1 against the RTL of release 1.0, one module at a time with the
# open equivalence tools. Modules lists any of queue, output and tracker.
EQUIV_OPEN_RTL     ?= rtl
EQUIV_OPEN_JOBS    ?= 4
EQUIV_OPEN_MODULES ?=

equiv-frozen-open:
	bash tests/equiv_frozen/run.sh $(BUILD)/equiv_frozen $(EQUIV_OPEN_RTL) $(EQUIV_OPEN_JOBS) $(EQUIV_OPEN_MODULES)

# All three configurations: the base, the late change on the base's final
# database, and the metal-only change on the revised layout. Every check
# runs, and the target fails at the end if any of them failed. A sign-off run counts as passed only with its SIGNOFF PASS
# line, since SIGNOFF OPEN (an item listed in signoff/pending) exits 0.
SIGNOFF_ECO_CONFIG := signoff/kangra_hds_eco.toml
SIGNOFF_METAL_CONFIG := signoff/kangra_hds_metal.toml
# SIGNOFF_FLAGS=--record writes every run's figures to runs/signoff.csv.
SIGNOFF_FLAGS      ?=

signoff: gds revised-gds revised-netlist revised-rtl revised-tb metal-gds metal-netlist metal-rtl metal-tb
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_base.log; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_base.log || failed="$$failed signoff"; \
	tclsh tests/check_floorplan.tcl $(PLACED_DEF) || failed="$$failed floorplan"; \
	tclsh tests/check_macros_supply.tcl $(FINAL_DEF) || failed="$$failed macros"; \
	tclsh tests/check_channels.tcl $(PLACED_DEF) $(REPORT_DIR)/route_congestion.rpt || failed="$$failed channels"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory spares || failed="$$failed spares"; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_eco.log; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_eco.log || failed="$$failed signoff-eco"; \
	$(MAKE) --no-print-directory check-frozen || failed="$$failed frozen"; \
	$(MAKE) --no-print-directory revised-scan-shift || failed="$$failed revised-scan-shift"; \
	$(MAKE) --no-print-directory revised-reset-states || failed="$$failed revised-reset-states"; \
	$(MAKE) --no-print-directory revised-vt-share || failed="$$failed revised-vt-share"; \
	$(MAKE) --no-print-directory revised-clock-slew || failed="$$failed revised-clock-slew"; \
	$(MAKE) --no-print-directory revised-spares || failed="$$failed revised-spares"; \
	signoff run $(SIGNOFF_METAL_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_metal.log; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_metal.log || failed="$$failed signoff-metal"; \
	$(MAKE) --no-print-directory metal-checks || failed="$$failed metal-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/bench $(BUILD)/signoff
