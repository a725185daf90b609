# ============================================================================
# flow.mk : synthesis, floorplan and placement tool runs
# ============================================================================

SYNTH_DIR     := $(BUILD)/synth
FLOW_DIR      := $(BUILD)/flow
LOG_DIR       := $(FLOW_DIR)/logs
REPORT_DIR    := $(FLOW_DIR)/reports

SYNTH_NETLIST := $(SYNTH_DIR)/kangra_hds.v
FLOORPLAN_DB  := $(FLOW_DIR)/2_floorplan.odb
PLACED_DB     := $(FLOW_DIR)/3_place.odb
PLACED_DEF    := $(FLOW_DIR)/3_place.def
PLACED_PNG    := $(FLOW_DIR)/3_place.png

SDC_FUNC      := constraints/kangra_hds_func.sdc
SDC_FILES     := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
RTL_FILES     := $(wildcard rtl/*.sv)
SYNTH_VT      ?= LVT
FLOW_VT       ?= $(SYNTH_VT)

export FLOW_VT SDC_FUNC TRACKER_ENTRIES SYNTH_VT THREADS
export SYNTH_DIR
export FLOW_REPORTS := $(REPORT_DIR)

LAYPNR := laypnr -threads $(THREADS) -no_splash -exit

.PHONY: FORCE synth floorplan place picture congestion

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A key holds a digest of all that its stage reads: files, settings and the
# tool's version. It is rewritten only when the digest changes, so a stage is
# redone when the content of an input changes, not its date.
define stage_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

$(FLOW_DIR)/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(TRACKER_ENTRIES) $(SYNTH_VT),gatesyn --version)

$(FLOW_DIR)/floorplan.key: $(SYNTH_NETLIST) FORCE
	$(call stage_key,$(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(SDC_FILES),$(FLOW_VT),laypnr -version)

$(FLOW_DIR)/place.key: $(FLOORPLAN_DB) FORCE
	$(call stage_key,$(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl flow/scan.tcl $(SDC_FILES),$(FLOW_VT),laypnr -version)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW_DIR)/synth.key
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	gatesyn tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells_by_unit.txt

floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	FLOW_INPUT=$(SYNTH_NETLIST) FLOW_OUTPUT=$@.tmp.odb $(LAYPNR) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/2_floorplan.log; exit 1; }
	@mv $@.tmp.odb $@
	@grep '^floorplan:' $(LOG_DIR)/2_floorplan.log

place: $(PLACED_DEF)
$(PLACED_DEF): $(PLACED_DB)
$(PLACED_DB): $(FLOW_DIR)/place.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	FLOW_INPUT=$(FLOORPLAN_DB) FLOW_OUTPUT=$(FLOW_DIR)/3_place.tmp.odb $(LAYPNR) flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/3_place.log; exit 1; }
	@mv $(FLOW_DIR)/3_place.tmp.def $(PLACED_DEF)
	@mv $(FLOW_DIR)/3_place.tmp.odb $@
	@grep -E '^(wns|tns|Design area)' $(LOG_DIR)/3_place.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Cells show only when the picture is drawn large, so it is drawn at 1600
# pixels and scaled down.
picture: $(PLACED_PNG)
$(PLACED_PNG): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/3_place_large.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	magick $(FLOW_DIR)/3_place_large.png -resize 1000x -colors 32 $@

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
congestion: $(REPORT_DIR)/congestion_summary.txt
$(REPORT_DIR)/congestion_summary.txt: $(PLACED_DB) flow/congestion.tcl
	FLOW_INPUT=$(PLACED_DB) $(LAYPNR) flow/congestion.tcl > $(LOG_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/congestion.log; exit 1; }
	@grep '^congestion:' $(LOG_DIR)/congestion.log
