# ============================================================================
# views.mk : hand-off views from the final database
# ============================================================================

VIEWS_DIR       := $(BUILD)/views
VIEWS_LAYOUT    := $(addprefix $(VIEWS_DIR)/kangra_hds,.lef .v _slow.spef _fast.spef _func.sdc _shift.sdc)
VIEWS_TIMING    := $(addprefix $(VIEWS_DIR)/kangra_hds,_slow.lib _fast.lib)
VIEWS_MODEL_SDC := $(FLOW_DIR)/views_model_func.sdc
SDC_SHIFT       := constraints/kangra_hds_shift.sdc

.PHONY: views

views: $(VIEWS_DIR)/kangra_hds.gds $(VIEWS_LAYOUT) $(VIEWS_TIMING)
	@cd $(VIEWS_DIR) && ls -l $(notdir $^)

# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ----------------------------------------------------------------------------
$(VIEWS_LAYOUT) $(VIEWS_MODEL_SDC) &: $(FINAL_DB) flow/setup.tcl flow/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	FLOW_INPUT=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=layout SDC_SHIFT=$(SDC_SHIFT) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) \
	    $(LAYPNR) flow/views.tcl > $(LOG_DIR)/8_views_layout.log 2>&1 || { tail -20 $(LOG_DIR)/8_views_layout.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing views, one session a corner
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/kangra_hds_%.lib: $(VIEWS_DIR)/kangra_hds_%.spef $(VIEWS_MODEL_SDC)
	FLOW_INPUT=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=$* SDC_FUNC=$(VIEWS_MODEL_SDC) \
	    $(LAYPNR) flow/views.tcl > $(LOG_DIR)/8_views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/8_views_$*.log; exit 1; }
	@grep -E '^(wns|worst slack)' $(LOG_DIR)/8_views_$*.log | sed 's/^/views $*: /'

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/kangra_hds.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $@
