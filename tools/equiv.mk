# ============================================================================
# equiv.mk : equivalence of the netlists against the RTL
# ============================================================================

EQUIV_DIR     := $(BUILD)/equiv
EQUIV_WALL_S  ?= 900
RTL_DIR       ?= rtl

EQUIV_RTL     := $(RTL_DIR)/kangra_pkg.sv $(filter-out %/kangra_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# Slow-corner views of every threshold in use, standard cells first
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,$(sort $(SYNTH_VT) $(FLOW_VT)), \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                     $(foreach group,AO OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
                 $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(EQUIV_LIB_DIR)/$(sram).lib)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIBERTY_LIST := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))

.PHONY: equiv equiv-placed equiv-routed equiv-frozen-rtl

# ----------------------------------------------------------------------------
# Check of one netlist
# ----------------------------------------------------------------------------
# Arguments: check name, netlist, extra reference options, and optionally
# extra job lines (with @ for a line break) that replace the template's
# claim. eqcheck refuses a path through a symbolic link and inputs
# in its own folder, so it runs in the resolved build folder with every
# input in a folder below.
define equiv_check
	@mkdir -p $(EQUIV_DIR)/$(1)
	@echo "equiv $(1): reference from $(RTL_DIR), $(EQUIV_DIR)/$(1)/reference.v"
	@gatesyn ref --top kangra_hds $(addprefix --lib ,$(EQUIV_LIBERTY)) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(3) \
	    --findings $(EQUIV_DIR)/$(1)/findings.txt -o $(EQUIV_DIR)/$(1)/reference.v $(EQUIV_RTL) \
	    > $(EQUIV_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	@sed -e "s|@REFERENCE@|equiv/$(1)/reference.v|g" \
	     -e "s|@NETLIST@|$(patsubst $(BUILD)/%,%,$(2))|" \
	     -e "s|@HINTS@|$(patsubst $(BUILD)/%,%,$(SYNTH_DIR))/stages|" \
	     -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	     -e "s|@THREADS@|$(THREADS)|" \
	     -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	     -e "s|@OUT@|equiv/$(1)|g" \
	     tools/equiv_job.yaml $(if $(4),| sed -e '/^mode: /d') > $(EQUIV_DIR)/$(1)/job.yaml
	$(if $(4),@echo '$(4)' | tr '@' '\n' >> $(EQUIV_DIR)/$(1)/job.yaml)
	@echo "equiv $(1): eqcheck of $(2), log $(EQUIV_DIR)/$(1)/eqcheck.log"
	@cd "$$(realpath $(BUILD))" && { \
	    eqcheck --config equiv/$(1)/job.yaml > equiv/$(1)/eqcheck.out 2>&1; status=$$?; \
	    grep -h -o 'Verdict: .*' equiv/$(1)/eqcheck.out || tail -20 equiv/$(1)/eqcheck.out; \
	    echo "equiv $(1): eqcheck exit $$status"; exit $$status; }
endef

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
equiv: $(SYNTH_NETLIST)
	$(call equiv_check,synth,$(SYNTH_NETLIST),)

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------
EQUIV_PLACED := $(EQUIV_DIR)/placed/kangra_hds.v

equiv-placed: $(PLACED_DB)
	@mkdir -p $(EQUIV_DIR)/placed
	FLOW_INPUT=$(PLACED_DB) FLOW_OUTPUT=$(EQUIV_PLACED) $(LAYPNR) tools/equiv_netlist.tcl \
	    > $(EQUIV_DIR)/placed/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/placed/netlist.log; exit 1; }
	$(call equiv_check,placed,$(EQUIV_PLACED),--remove-port scan_out)

EQUIV_ROUTED := $(EQUIV_DIR)/routed/kangra_hds.v

equiv-routed: $(FINAL_DB)
	@mkdir -p $(EQUIV_DIR)/routed
	FLOW_INPUT=$(FINAL_DB) FLOW_OUTPUT=$(EQUIV_ROUTED) $(LAYPNR) tools/equiv_netlist.tcl \
	    > $(EQUIV_DIR)/routed/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/routed/netlist.log; exit 1; }
	$(call equiv_check,routed,$(EQUIV_ROUTED),--remove-port scan_out)

# ----------------------------------------------------------------------------
# Frozen RTL
# ----------------------------------------------------------------------------
# The synthesized netlist of this checkout against the RTL of the frozen
# release. With make equiv, which proves the same netlist against this
# checkout's RTL, it carries the RTL back to the frozen one. The tracker's
# poison room flag became eight group terms, so the registers differ in
# number and the proof starts from the reset (both domains held for 16
# ticks).
FROZEN_REV       ?= 086a674
FROZEN_DIR       := $(EQUIV_DIR)/frozen_rtl
FROZEN_RESET_JOB := mode: reset@reset: {core_rst_n: 0$(equiv_comma) host_rst_n: 0}@reset_cycles: 16

equiv-frozen-rtl: $(SYNTH_NETLIST)
	@rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)
	git archive $(FROZEN_REV) rtl | tar -x -C $(FROZEN_DIR)
	@$(MAKE) --no-print-directory frozen-rtl-proof RTL_DIR=$(FROZEN_DIR)/rtl

.PHONY: frozen-rtl-proof
frozen-rtl-proof:
	$(call equiv_check,frozen_rtl,$(SYNTH_NETLIST),,$(FROZEN_RESET_JOB))
