# ============================================================================
# revision_flow.mk : late change on the base's final database
# ============================================================================

REVISED_FLOW_DIR      := $(BUILD)/revised/flow
REVISED_LOG_DIR       := $(REVISED_FLOW_DIR)/logs
REVISED_REPORT_DIR    := $(REVISED_FLOW_DIR)/reports
REVISED_DB            := $(REVISED_FLOW_DIR)/6_revision.odb
REVISED_FINAL_DIR     := $(REVISED_FLOW_DIR)/final
REVISED_FINAL_DB      := $(REVISED_FINAL_DIR)/kangra_hds.odb
REVISED_FINAL_DEF     := $(REVISED_FINAL_DIR)/kangra_hds.def
REVISED_FINAL_NETLIST := $(REVISED_FINAL_DIR)/kangra_hds.v
REVISED_FINAL_SPEF    := $(REVISED_FINAL_DIR)/kangra_hds.spef
REVISED_FINAL_GDS     := $(REVISED_FINAL_DIR)/kangra_hds.gds
REVISED_FINAL_PNG     := $(REVISED_FINAL_DIR)/kangra_hds.png
REVISED_CHECKS_DIR    := $(BUILD)/revised/checks

# The gate-level patch and the procedure that applies it
REVISION_NETLIST      ?= eco/revision.v
REVISION_CONNECTIONS  ?= eco/connections.tsv
REVISION_PATCH        ?= flow/revision_patch.tcl
REVISION_SAMPLE       := tests/cases/revision_sample
REVISED_SAMPLE_DIR    ?= $(BUILD)/revised_sample/flow

REVISION_ENV = FLOW_REPORTS=$(REVISED_REPORT_DIR) REVISION_BASE_SPEF=$(FINAL_SPEF) \
    REVISION_NETLIST=$(REVISION_NETLIST) REVISION_CONNECTIONS=$(REVISION_CONNECTIONS) \
    REVISION_PATCH=$(REVISION_PATCH)

.PHONY: revised-flow revised-sample revised-final revised-gds revised-picture revised-scan-shift \
        revised-reset-states revised-vt-share revised-clock-slew check-frozen check-frozen-cases

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
$(REVISED_FLOW_DIR)/revision.key: $(FINAL_DB) $(FINAL_SPEF) FORCE
	$(call stage_key,$(FINAL_DB) $(FINAL_SPEF) flow/setup.tcl flow/extract.tcl flow/revision.tcl $(REVISION_PATCH) \
	    $(REVISION_NETLIST) $(REVISION_CONNECTIONS) $(SDC_FILES),$(FLOW_VT),laypnr -version; openroad -version)

$(REVISED_FLOW_DIR)/final.key: $(REVISED_DB) FORCE
	$(call stage_key,$(REVISED_DB) flow/setup.tcl flow/extract.tcl flow/final.tcl $(SDC_FILES),$(FLOW_VT),laypnr -version; openroad -version)

$(REVISED_FLOW_DIR)/gds.key: $(REVISED_FINAL_DEF) FORCE
	$(call stage_key,$(REVISED_FINAL_DEF) flow/gds.py,$(FLOW_VT),klayout -v)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The stage exits with an error where the clock tree changes or the
# router leaves violations, and its database is then not kept.
revised-flow: $(REVISED_DB)
$(REVISED_DB): $(REVISED_FLOW_DIR)/revision.key
	@mkdir -p $(REVISED_LOG_DIR) $(REVISED_REPORT_DIR)
	$(REVISION_ENV) FLOW_INPUT=$(FINAL_DB) FLOW_OUTPUT=$(REVISED_FLOW_DIR)/6_revision.tmp.odb \
	    $(LAYPNR) flow/revision.tcl > $(REVISED_LOG_DIR)/6_revision.log 2>&1 \
	    || { grep '^revision:' $(REVISED_LOG_DIR)/6_revision.log; tail -20 $(REVISED_LOG_DIR)/6_revision.log; exit 1; }
	@mv $(REVISED_FLOW_DIR)/6_revision.tmp.odb $@
	@grep -E '^revision:' $(REVISED_LOG_DIR)/6_revision.log

# The sample patch runs the stage alone, into a folder of its own.
revised-sample:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory revised-flow REVISED_FLOW_DIR=$(REVISED_SAMPLE_DIR) \
	    REVISION_NETLIST=$(REVISION_SAMPLE)/revision.v REVISION_CONNECTIONS=$(REVISION_SAMPLE)/connections.tsv

revised-final: $(REVISED_FINAL_DEF)
$(REVISED_FINAL_NETLIST) $(REVISED_FINAL_SPEF) $(REVISED_FINAL_DB): $(REVISED_FINAL_DEF)
$(REVISED_FINAL_DEF): $(REVISED_FLOW_DIR)/final.key
	@mkdir -p $(REVISED_LOG_DIR) $(REVISED_REPORT_DIR) $(REVISED_FINAL_DIR)
	FLOW_REPORTS=$(REVISED_REPORT_DIR) FLOW_INPUT=$(REVISED_DB) FLOW_OUTPUT=$(REVISED_FINAL_DIR)/kangra_hds.tmp.odb \
	    $(LAYPNR) flow/final.tcl > $(REVISED_LOG_DIR)/7_final.log 2>&1 \
	    || { tail -20 $(REVISED_LOG_DIR)/7_final.log; exit 1; }
	@for view in odb v spef def; do mv $(REVISED_FINAL_DIR)/kangra_hds.tmp.$$view $(REVISED_FINAL_DIR)/kangra_hds.$$view; done
	@grep -E '^final:|^Design area' $(REVISED_LOG_DIR)/7_final.log

revised-gds: $(REVISED_FINAL_GDS)
$(REVISED_FINAL_GDS): $(REVISED_FLOW_DIR)/gds.key
	klayout -zz -r flow/gds.py -rd layout_def=$(REVISED_FINAL_DEF) -rd layout_gds=$(REVISED_FINAL_DIR)/kangra_hds.tmp.gds \
	    > $(REVISED_LOG_DIR)/8_gds.log 2>&1 || { tail -20 $(REVISED_LOG_DIR)/8_gds.log; exit 1; }
	@mv $(REVISED_FINAL_DIR)/kangra_hds.tmp.gds $@
	@grep '^gds:' $(REVISED_LOG_DIR)/8_gds.log

revised-picture: $(REVISED_FINAL_PNG)
$(REVISED_FINAL_PNG): $(REVISED_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(REVISED_FINAL_DEF) PICTURE_PNG=$(REVISED_FINAL_DIR)/kangra_hds_large.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(REVISED_LOG_DIR)/picture.log 2>&1
	magick $(REVISED_FINAL_DIR)/kangra_hds_large.png -resize 1000x -colors 32 $@

# ----------------------------------------------------------------------------
# Checks on the revision
# ----------------------------------------------------------------------------
# Macros, pins, outline and grid must be those of the base.
check-frozen: $(FINAL_DEF) $(REVISED_FINAL_DEF)
	tclsh tests/check_frozen.tcl $(FINAL_DEF) $(REVISED_FINAL_DEF)

# The bad case moves one macro and shifts one strap.
check-frozen-cases:
	@mkdir -p $(REVISED_CHECKS_DIR)
	@if tclsh tests/check_frozen.tcl tests/cases/frozen_base.def tests/cases/bad_frozen.def \
	        > $(REVISED_CHECKS_DIR)/bad_frozen.log 2>&1; then \
	    echo "FAIL check-frozen: the check passed a bad input"; exit 1; fi; \
	if grep -q '^FAIL macros .*u_macro_east' $(REVISED_CHECKS_DIR)/bad_frozen.log \
	        && grep -q '^FAIL grid VDD .*M5' $(REVISED_CHECKS_DIR)/bad_frozen.log; then \
	    echo "ok   check-frozen: failed as expected"; grep '^FAIL' $(REVISED_CHECKS_DIR)/bad_frozen.log; \
	else echo "FAIL check-frozen: failed for another reason, log $(REVISED_CHECKS_DIR)/bad_frozen.log"; exit 1; fi

# The shift and reset simulations of tools/checks.mk, on the revised netlist
revised-scan-shift: $(REVISED_FINAL_NETLIST)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift \
	    CHECK_NETLIST=$(REVISED_FINAL_NETLIST) CHECKS_DIR=$(REVISED_CHECKS_DIR)

revised-reset-states: $(REVISED_FINAL_NETLIST)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-states-netlist \
	    CHECK_NETLIST=$(REVISED_FINAL_NETLIST) CHECKS_DIR=$(REVISED_CHECKS_DIR)

revised-vt-share: $(REVISED_FINAL_DEF) $(REVISED_FINAL_NETLIST)
	tclsh tests/check_vt_share.tcl $(REVISED_FINAL_DEF) $(REVISED_FINAL_NETLIST)

revised-clock-slew: $(REVISED_FINAL_DEF) $(REVISED_FINAL_SPEF)
	CHECK_JOBS=$(CHECK_JOBS) tclsh tests/check_clock_tree.tcl $(REVISED_FINAL_DEF) $(REVISED_FINAL_SPEF)
