# ============================================================================
# flow.mk : layout tool runs from synthesis to GDS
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
CTS_DB        := $(FLOW_DIR)/4_cts.odb
ROUTE_DB      := $(FLOW_DIR)/5_route.odb
ECO_DB        := $(FLOW_DIR)/5_eco.odb
FINAL_DIR     := $(FLOW_DIR)/final
FINAL_DB      := $(FINAL_DIR)/kangra_hds.odb
FINAL_DEF     := $(FINAL_DIR)/kangra_hds.def
FINAL_NETLIST := $(FINAL_DIR)/kangra_hds.v
FINAL_SPEF    := $(FINAL_DIR)/kangra_hds.spef
FINAL_GDS     := $(FINAL_DIR)/kangra_hds.gds
FINAL_PNG     := $(FINAL_DIR)/kangra_hds.png

SDC_FUNC      := constraints/kangra_hds_func.sdc
SDC_FILES     := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
RTL_DIR       ?= rtl
RTL_FILES     := $(wildcard $(RTL_DIR)/*.sv)
SYNTH_VT      ?= LVT
FLOW_VT       ?= $(SYNTH_VT)

export FLOW_VT SDC_FUNC TRACKER_ENTRIES SYNTH_VT THREADS
export SYNTH_DIR
export FLOW_REPORTS := $(REPORT_DIR)

LAYPNR := laypnr -threads $(THREADS) -no_splash -exit

# laypnr's tree builder spends skew on timing unless it is bounded. Port
# registers must lie within 30 ps of the mean arrival, which a bound of
# 40 ps on all skew leaves them.
export CTS_ARGS := -max_skew 40

.PHONY: FORCE synth floorplan place picture congestion cts route eco final gds final-picture power-sources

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
	$(call stage_key,$(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/spares.tcl flow/scan.tcl flow/pdn.tcl $(SDC_FILES),$(FLOW_VT),laypnr -version)

$(FLOW_DIR)/place.key: $(FLOORPLAN_DB) FORCE
	$(call stage_key,$(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/macro_gates.tcl flow/change_margin.tcl $(SDC_FILES),$(FLOW_VT),laypnr -version)

$(FLOW_DIR)/cts.key: $(PLACED_DB) FORCE
	$(call stage_key,$(PLACED_DB) flow/setup.tcl flow/cts.tcl flow/scan.tcl flow/macro_gates.tcl flow/change_margin.tcl $(SDC_FILES),$(FLOW_VT) $(CTS_ARGS),laypnr -version)

$(FLOW_DIR)/route.key: $(CTS_DB) FORCE
	$(call stage_key,$(CTS_DB) flow/setup.tcl flow/route.tcl flow/channels.tcl flow/macro_channels.txt flow/change_margin.tcl $(SDC_FILES),$(FLOW_VT),laypnr -version)

$(FLOW_DIR)/eco.key: $(ROUTE_DB) FORCE
	$(call stage_key,$(ROUTE_DB) flow/setup.tcl flow/extract.tcl flow/eco.tcl flow/change_margin.tcl $(SDC_FILES),$(FLOW_VT),laypnr -version; openroad -version)

$(FLOW_DIR)/final.key: $(ECO_DB) FORCE
	$(call stage_key,$(ECO_DB) flow/setup.tcl flow/extract.tcl flow/final.tcl $(SDC_FILES),$(FLOW_VT),laypnr -version; openroad -version)

$(FLOW_DIR)/gds.key: $(FINAL_DEF) FORCE
	$(call stage_key,$(FINAL_DEF) flow/gds.py,$(FLOW_VT),klayout -v)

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

cts: $(CTS_DB)
$(CTS_DB): $(FLOW_DIR)/cts.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	FLOW_INPUT=$(PLACED_DB) FLOW_OUTPUT=$(FLOW_DIR)/4_cts.tmp.odb $(LAYPNR) flow/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/4_cts.log; exit 1; }
	@mv $(FLOW_DIR)/4_cts.tmp.odb $@
	@grep -E '^(wns|tns|worst slack|Design area)|LPN-0001\] (clock_tree|repair_timing)' $(LOG_DIR)/4_cts.log | tail -8

route: $(ROUTE_DB)
$(ROUTE_DB): $(FLOW_DIR)/route.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	FLOW_INPUT=$(CTS_DB) FLOW_OUTPUT=$(FLOW_DIR)/5_route.tmp.odb $(LAYPNR) flow/route.tcl > $(LOG_DIR)/5_route.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_route.log; exit 1; }
	@mv $(FLOW_DIR)/5_route.tmp.odb $@
	@grep -E '^congestion:|LPN-0001\] (global_route|detailed_route)' $(LOG_DIR)/5_route.log
	@echo "route: $$(grep -c '^violation type' $(REPORT_DIR)/route_drc.rpt) violations left by the router"

# The repair writes its own database even where it changes nothing, and
# it rewrites the router's report for the routing that it hands on.
eco: $(ECO_DB)
$(ECO_DB): $(FLOW_DIR)/eco.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	FLOW_INPUT=$(ROUTE_DB) FLOW_OUTPUT=$(FLOW_DIR)/5_eco.tmp.odb $(LAYPNR) flow/eco.tcl > $(LOG_DIR)/5_eco.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_eco.log; exit 1; }
	@mv $(FLOW_DIR)/5_eco.tmp.odb $@
	@grep -E '^eco:|LPN-0001\] (repair_timing|detailed_route)' $(LOG_DIR)/5_eco.log
	@echo "eco: $$(grep -c '^violation type' $(REPORT_DIR)/route_drc.rpt) violations left by the router"

final: $(FINAL_DEF)
$(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_DB): $(FINAL_DEF)
$(FINAL_DEF): $(FLOW_DIR)/final.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR) $(FINAL_DIR)
	FLOW_INPUT=$(ECO_DB) FLOW_OUTPUT=$(FINAL_DIR)/kangra_hds.tmp.odb $(LAYPNR) flow/final.tcl > $(LOG_DIR)/6_final.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/6_final.log; exit 1; }
	@for view in odb v spef def; do mv $(FINAL_DIR)/kangra_hds.tmp.$$view $(FINAL_DIR)/kangra_hds.$$view; done
	@grep -E '^final:|^Design area' $(LOG_DIR)/6_final.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The cells' layouts come from the platform, and the SRAMs stay abstract.
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FLOW_DIR)/gds.key
	klayout -zz -r flow/gds.py -rd layout_def=$(FINAL_DEF) -rd layout_gds=$(FINAL_DIR)/kangra_hds.tmp.gds \
	    > $(LOG_DIR)/7_gds.log 2>&1 || { tail -20 $(LOG_DIR)/7_gds.log; exit 1; }
	@mv $(FINAL_DIR)/kangra_hds.tmp.gds $@
	@grep '^gds:' $(LOG_DIR)/7_gds.log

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

final-picture: $(FINAL_PNG)
$(FINAL_PNG): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/kangra_hds_large.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/final_picture.log 2>&1
	magick $(FINAL_DIR)/kangra_hds_large.png -resize 1000x -colors 32 $@

# ----------------------------------------------------------------------------
# Power grid feed points
# ----------------------------------------------------------------------------
# The grid is drawn at the floorplan and stays as it is, so the placed
# layout serves.
power-sources: $(PLACED_DEF) flow/power_sources.tcl
	SOURCES_DEF=$(PLACED_DEF) SOURCES_TOML=$(REPORT_DIR)/power_sources.toml \
	    openroad -no_init -no_splash -exit flow/power_sources.tcl > $(LOG_DIR)/power_sources.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/power_sources.log; exit 1; }
	@grep '^power_sources:' $(LOG_DIR)/power_sources.log
	@echo "power-sources: $(REPORT_DIR)/power_sources.toml"

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
congestion: $(REPORT_DIR)/congestion_summary.txt
$(REPORT_DIR)/congestion_summary.txt: $(PLACED_DB) flow/congestion.tcl flow/channels.tcl
	FLOW_INPUT=$(PLACED_DB) $(LAYPNR) flow/congestion.tcl > $(LOG_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/congestion.log; exit 1; }
	@grep '^congestion:' $(LOG_DIR)/congestion.log

# ----------------------------------------------------------------------------
# Cut tables
# ----------------------------------------------------------------------------
# The planned table counts the nets across each vertical cut from the
# floorplan alone, the measured one the routed wires across the same cuts.
.PHONY: cut-plan cut-table
cut-plan: $(REPORT_DIR)/cut_plan.txt
$(REPORT_DIR)/cut_plan.txt: $(FLOORPLAN_DB) flow/cut_plan.tcl
	FLOW_INPUT=$(FLOORPLAN_DB) $(LAYPNR) flow/cut_plan.tcl > $(LOG_DIR)/cut_plan.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/cut_plan.log; exit 1; }
	@grep '^cut_plan:' $(LOG_DIR)/cut_plan.log

cut-table: $(REPORT_DIR)/cut_measured.txt
$(REPORT_DIR)/cut_measured.txt: $(REPORT_DIR)/cut_plan.txt $(FINAL_DEF) flow/cut_table.py
	python3 flow/cut_table.py $(FINAL_DEF) \
	    $$(awk 'NR > 2 && $$1 + 0 > 0 { print $$1 }' $(REPORT_DIR)/cut_plan.txt | sort -un | paste -sd,) > $@.tmp
	@mv $@.tmp $@
	@echo "cut-table: $@"

# ----------------------------------------------------------------------------
# Gcell dump
# ----------------------------------------------------------------------------
# Cells, guides, tracks and power shapes in a window of one stage's
# database, which flow/gcell_map.py turns into the tables of the run records.
GCELL_DB     ?= $(FLOW_DIR)/5_global_route.odb
GCELL_WINDOW ?= 10 0 260 196.56
.PHONY: gcell-dump
gcell-dump:
	DUMP_DB=$(GCELL_DB) DUMP_DIR=$(REPORT_DIR)/gcell_$(basename $(notdir $(GCELL_DB))) DUMP_WINDOW="$(GCELL_WINDOW)" \
	    $(LAYPNR) flow/gcell_dump.tcl > $(LOG_DIR)/gcell_dump.log 2>&1 || { tail -20 $(LOG_DIR)/gcell_dump.log; exit 1; }
