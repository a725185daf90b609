# ============================================================================
# metal_flow.mk : metal-only change on the revised layout
# ============================================================================

METAL_FLOW_DIR      := $(BUILD)/metal/flow
METAL_LOG_DIR       := $(METAL_FLOW_DIR)/logs
METAL_REPORT_DIR    := $(METAL_FLOW_DIR)/reports
METAL_DB            := $(METAL_FLOW_DIR)/6_metal.odb
METAL_FINAL_DIR     := $(METAL_FLOW_DIR)/final
METAL_FINAL_DB      := $(METAL_FINAL_DIR)/kangra_hds.odb
METAL_FINAL_DEF     := $(METAL_FINAL_DIR)/kangra_hds.def
METAL_FINAL_NETLIST := $(METAL_FINAL_DIR)/kangra_hds.v
METAL_FINAL_SPEF    := $(METAL_FINAL_DIR)/kangra_hds.spef
METAL_FINAL_GDS     := $(METAL_FINAL_DIR)/kangra_hds.gds
METAL_FINAL_PNG     := $(METAL_FINAL_DIR)/kangra_hds.png
METAL_NETLIST       := $(BUILD)/metal/netlist/kangra_hds.v

.PHONY: metal-flow metal-final metal-gds metal-netlist metal-picture

$(METAL_FLOW_DIR)/metal.key: $(REVISED_FINAL_DB) FORCE
	$(call stage_key,$(REVISED_FINAL_DB) flow/setup.tcl flow/extract.tcl flow/metal.tcl eco/metal/patch.v \
	    eco/metal/connections.tsv $(SDC_FILES),$(FLOW_VT),laypnr -version; openroad -version)

$(METAL_FLOW_DIR)/final.key: $(METAL_DB) FORCE
	$(call stage_key,$(METAL_DB) flow/setup.tcl flow/extract.tcl flow/final.tcl $(SDC_FILES),$(FLOW_VT),laypnr -version; openroad -version)

$(METAL_FLOW_DIR)/gds.key: $(METAL_FINAL_DEF) FORCE
	$(call stage_key,$(METAL_FINAL_DEF) flow/gds.py,$(FLOW_VT),klayout -v)

# The patched netlist is written before the router runs.
metal-flow: $(METAL_DB)
metal-netlist: $(METAL_NETLIST)
$(METAL_NETLIST): $(METAL_DB)
$(METAL_DB): $(METAL_FLOW_DIR)/metal.key
	@mkdir -p $(METAL_LOG_DIR) $(METAL_REPORT_DIR)
	FLOW_REPORTS=$(METAL_REPORT_DIR) METAL_PATCH=eco/metal/patch.v METAL_CONNECTIONS=eco/metal/connections.tsv \
	    METAL_NETLIST=$(METAL_NETLIST) FLOW_INPUT=$(REVISED_FINAL_DB) FLOW_OUTPUT=$(METAL_FLOW_DIR)/6_metal.tmp.odb \
	    $(LAYPNR) flow/metal.tcl > $(METAL_LOG_DIR)/6_metal.log 2>&1 \
	    || { grep '^metal:' $(METAL_LOG_DIR)/6_metal.log; tail -20 $(METAL_LOG_DIR)/6_metal.log; exit 1; }
	@mv $(METAL_FLOW_DIR)/6_metal.tmp.odb $@
	@grep -E '^metal:' $(METAL_LOG_DIR)/6_metal.log

metal-final: $(METAL_FINAL_DEF)
$(METAL_FINAL_NETLIST) $(METAL_FINAL_SPEF) $(METAL_FINAL_DB): $(METAL_FINAL_DEF)
$(METAL_FINAL_DEF): $(METAL_FLOW_DIR)/final.key
	@mkdir -p $(METAL_LOG_DIR) $(METAL_REPORT_DIR) $(METAL_FINAL_DIR)
	FLOW_REPORTS=$(METAL_REPORT_DIR) FLOW_INPUT=$(METAL_DB) FLOW_OUTPUT=$(METAL_FINAL_DIR)/kangra_hds.tmp.odb \
	    $(LAYPNR) flow/final.tcl > $(METAL_LOG_DIR)/7_final.log 2>&1 \
	    || { tail -20 $(METAL_LOG_DIR)/7_final.log; exit 1; }
	@for view in odb v spef def; do mv $(METAL_FINAL_DIR)/kangra_hds.tmp.$$view $(METAL_FINAL_DIR)/kangra_hds.$$view; done
	@grep -E '^final:' $(METAL_LOG_DIR)/7_final.log

metal-gds: $(METAL_FINAL_GDS)
$(METAL_FINAL_GDS): $(METAL_FLOW_DIR)/gds.key
	klayout -zz -r flow/gds.py -rd layout_def=$(METAL_FINAL_DEF) -rd layout_gds=$(METAL_FINAL_DIR)/kangra_hds.tmp.gds \
	    > $(METAL_LOG_DIR)/8_gds.log 2>&1 || { tail -20 $(METAL_LOG_DIR)/8_gds.log; exit 1; }
	@mv $(METAL_FINAL_DIR)/kangra_hds.tmp.gds $@
	@grep '^gds:' $(METAL_LOG_DIR)/8_gds.log

metal-picture: $(METAL_FINAL_PNG)
$(METAL_FINAL_PNG): $(METAL_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(METAL_FINAL_DEF) PICTURE_PNG=$(METAL_FINAL_DIR)/kangra_hds_large.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(METAL_LOG_DIR)/picture.log 2>&1
	magick $(METAL_FINAL_DIR)/kangra_hds_large.png -resize 1000x -colors 32 $@

# ----------------------------------------------------------------------------
# Gate-level patch on spare cells
# ----------------------------------------------------------------------------
# Found on the revised layout and committed in eco/metal/, with the FIFO
# head nets' arrival times on its extracted wires. It is written again only when
# a new revised layout is frozen.
.PHONY: metal-patch
metal-patch: $(REVISED_FINAL_DEF)
	@mkdir -p $(BUILD)/metal
	python3 flow/metal_patch.py --literals $(BUILD)/metal/literals.txt $(REVISED_FINAL_NETLIST) $(REVISED_FINAL_DEF) \
	    $(REPORT_DIR)/spares.txt eco/metal
	METAL_LITERALS=$(BUILD)/metal/literals.txt METAL_ARRIVAL=$(BUILD)/metal/literal_arrival.txt METAL_SPEF=$(REVISED_FINAL_SPEF) \
	    FLOW_INPUT=$(REVISED_FINAL_DB) $(LAYPNR) flow/metal_timing.tcl > $(BUILD)/metal/literal_arrival.log 2>&1 \
	    || { tail -20 $(BUILD)/metal/literal_arrival.log; exit 1; }
	python3 flow/metal_patch.py --arrival $(BUILD)/metal/literal_arrival.txt $(REVISED_FINAL_NETLIST) $(REVISED_FINAL_DEF) \
	    $(REPORT_DIR)/spares.txt eco/metal

# ----------------------------------------------------------------------------
# Checks on the metal-only change
# ----------------------------------------------------------------------------
METAL_CHECKS_DIR := $(BUILD)/metal/checks
METAL_SPARES_USED := $(METAL_CHECKS_DIR)/spares_used.txt

.PHONY: metal-scan-shift metal-reset-states metal-vt-share metal-clock-slew metal-spares metal-checks

metal-scan-shift: $(METAL_FINAL_NETLIST)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift \
	    CHECK_NETLIST=$(METAL_FINAL_NETLIST) CHECKS_DIR=$(METAL_CHECKS_DIR)

metal-reset-states: $(METAL_FINAL_NETLIST)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-states-netlist \
	    CHECK_NETLIST=$(METAL_FINAL_NETLIST) CHECKS_DIR=$(METAL_CHECKS_DIR)

metal-vt-share: $(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST)
	tclsh tests/check_vt_share.tcl $(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST)

metal-clock-slew: $(METAL_FINAL_DEF) $(METAL_FINAL_SPEF)
	CHECK_JOBS=$(CHECK_JOBS) tclsh tests/check_clock_tree.tcl $(METAL_FINAL_DEF) $(METAL_FINAL_SPEF)

# The spares that the patch takes into use may join logic; all others
# keep their ties, clock and scan links.
metal-spares: $(METAL_FINAL_DEF)
	@mkdir -p $(METAL_CHECKS_DIR)
	grep -ohE '\bspare_[0-9]+_[a-z0-9]+_[0-9]+\b' eco/metal/patch.v eco/metal/connections.tsv | sort -u > $(METAL_SPARES_USED)
	python3 tests/check_spares.py $(SPARE_LIST) $(METAL_FINAL_DEF) --used $(METAL_SPARES_USED)

metal-checks:
	@failed=""; \
	for check in metal-scan-shift metal-reset-states metal-vt-share metal-clock-slew metal-spares; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-checks: failed:$$failed"; exit 1; fi; \
	echo "metal-checks: every check passed"
