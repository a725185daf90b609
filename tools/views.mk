# ============================================================================
# views.mk : hand-off views of the base and revised layouts
# ============================================================================

VIEWS_ROOT         := $(BUILD)/views
VIEWS_FILES        := .gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc
VIEWS_REVISED_FLOW := $(BUILD)/revised/flow
VIEWS_METAL_FLOW   := $(BUILD)/metal/flow
SDC_SHIFT          := constraints/kangra_hds_shift.sdc

.PHONY: views views-base views-revised views-metal lef-notch-cases

views: views-base views-revised views-metal

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------
# Arguments: revision, its flow folder. The flow folder holds final/ with the
# database, DEF and GDS, and takes the logs, the raw abstract and the model
# constraints.
define revision_views
views-$(1): $(addprefix $(VIEWS_ROOT)/$(1)/kangra_hds,$(VIEWS_FILES))
	@cd $(VIEWS_ROOT)/$(1) && ls -l $$(notdir $$^)

# Abstract, netlist, parasitics and constraints
$(addprefix $(VIEWS_ROOT)/$(1)/kangra_hds,.v _slow.spef _fast.spef _func.sdc _shift.sdc) \
$(2)/views_abstract.lef $(2)/views_model_func.sdc &: $(2)/final/kangra_hds.odb flow/setup.tcl flow/views.tcl flow/extract.tcl \
    $(SDC_FILES)
	@mkdir -p $(VIEWS_ROOT)/$(1) $(2)/logs
	FLOW_INPUT=$(2)/final/kangra_hds.odb VIEWS_DIR=$(VIEWS_ROOT)/$(1) VIEWS_STEP=layout SDC_SHIFT=$(SDC_SHIFT) \
	    VIEWS_ABSTRACT=$(2)/views_abstract.lef VIEWS_MODEL_SDC=$(2)/views_model_func.sdc \
	    $(LAYPNR) flow/views.tcl > $(2)/logs/8_views_layout.log 2>&1 || { tail -20 $(2)/logs/8_views_layout.log; exit 1; }

# Abstract cut to the L and checked
$(VIEWS_ROOT)/$(1)/kangra_hds.lef: $(2)/views_abstract.lef $(2)/final/kangra_hds.def flow/lef_notch.py tests/check_lef_notch.py
	python3 flow/lef_notch.py $(2)/final/kangra_hds.def $(2)/views_abstract.lef $$@.tmp
	python3 tests/check_lef_notch.py $$@.tmp $(2)/final/kangra_hds.def
	@mv $$@.tmp $$@

# Timing views, one session a corner
$(VIEWS_ROOT)/$(1)/kangra_hds_%.lib: $(VIEWS_ROOT)/$(1)/kangra_hds_%.spef $(2)/views_model_func.sdc
	FLOW_INPUT=$(2)/final/kangra_hds.odb VIEWS_DIR=$(VIEWS_ROOT)/$(1) VIEWS_STEP=$$* SDC_FUNC=$(2)/views_model_func.sdc \
	    $(LAYPNR) flow/views.tcl > $(2)/logs/8_views_$$*.log 2>&1 || { tail -20 $(2)/logs/8_views_$$*.log; exit 1; }
	@grep -E '^(wns|worst slack)' $(2)/logs/8_views_$$*.log | sed 's/^/views $(1) $$*: /'
	@echo "views $(1) $$*: $$$$(grep -c 'timing *(' $$@) timing arcs"

# GDS
$(VIEWS_ROOT)/$(1)/kangra_hds.gds: $(2)/final/kangra_hds.gds
	@mkdir -p $(VIEWS_ROOT)/$(1)
	cp $$< $$@
endef

$(eval $(call revision_views,base,$(FLOW_DIR)))
$(eval $(call revision_views,revised,$(VIEWS_REVISED_FLOW)))
$(eval $(call revision_views,metal,$(VIEWS_METAL_FLOW)))

# ----------------------------------------------------------------------------
# Bad abstracts
# ----------------------------------------------------------------------------
# The notch check must pass the good pair and fail on each case, for the
# reason the case was written for. A case is abstract:layout:reason.
LEF_NOTCH_CASES := bad_lef_notch_obs.lef:lef_notch_outline.def:obs-notch \
                   bad_lef_notch_pin.lef:lef_notch_outline.def:pin-notch \
                   bad_lef_notch_cover.lef:lef_notch_outline.def:obs-cover \
                   lef_notch_good.lef:bad_lef_notch_grid.def:grid-notch

lef-notch-cases:
	@mkdir -p $(BUILD); failed=""; log=$(BUILD)/lef_notch_case.log; \
	python3 tests/check_lef_notch.py tests/cases/lef_notch_good.lef tests/cases/lef_notch_outline.def > $$log 2>&1 \
	    && echo "ok   good pair: passed" || { echo "FAIL good pair: the check failed a good input"; cat $$log; failed=good; }; \
	for case in $(LEF_NOTCH_CASES); do \
	    IFS=: read -r abstract layout reason <<< "$$case"; \
	    if python3 tests/check_lef_notch.py tests/cases/$$abstract tests/cases/$$layout > $$log 2>&1; then \
	        echo "FAIL $$case: the check passed a bad input"; failed="$$failed $$case"; \
	    elif grep -q "^FAIL $$reason " $$log; then \
	        echo "ok   $$case: $$(grep -m1 "^FAIL $$reason " $$log)"; \
	    else \
	        echo "FAIL $$case: failed for another reason"; cat $$log; failed="$$failed $$case"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "lef-notch-cases: failed:$$failed"; exit 1; fi
