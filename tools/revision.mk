# ============================================================================
# revision.mk : revised synthesis and proofs of the gate-level patch
# ============================================================================

REVISED_SYNTH   := $(REVISED_DIR)/synth
REVISED_NETLIST := $(REVISED_SYNTH)/kangra_hds.v

.PHONY: revised-synth

# ----------------------------------------------------------------------------
# Synthesis of the revised RTL
# ----------------------------------------------------------------------------
$(REVISED_DIR)/synth.key: $(REVISED_MARK) FORCE
	$(call stage_key,$(sort $(wildcard $(REVISED_RTL)/*.sv)) tools/synth.tcl $(SDC_FILES),$(TRACKER_ENTRIES) $(SYNTH_VT),gatesyn --version)

revised-synth: $(REVISED_NETLIST)
$(REVISED_NETLIST): $(REVISED_DIR)/synth.key
	@mkdir -p $(REVISED_SYNTH)
	RTL_DIR=$(REVISED_RTL) SYNTH_DIR=$(REVISED_SYNTH) gatesyn tools/synth.tcl > $(REVISED_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(REVISED_SYNTH)/synth.log; exit 1; }
	@cat $(REVISED_SYNTH)/cells_by_unit.txt

# ----------------------------------------------------------------------------
# Gate-level patch
# ----------------------------------------------------------------------------
# The patch top and the connections are found on the routed netlist of the
# base revision, whose cells the layout stage patches, and committed in eco/
# with the synthesized patch.
REVISION_WORK := $(REVISED_DIR)/patch

.PHONY: revision-patch equiv-revision-patch equiv-revised-synth revision-patch-cases

revision-patch: $(FINAL_NETLIST)
	@mkdir -p $(REVISION_WORK)
	python3 tools/revision_patch.py $(FINAL_NETLIST) eco
	PATCH_SOURCES="eco/kangra_revision_kill.sv eco/kangra_revision_patch.sv" PATCH_NETLIST=$(REVISION_WORK)/revision.v \
	    gatesyn tools/revision_patch.tcl > $(REVISION_WORK)/synth.log 2>&1 || { tail -20 $(REVISION_WORK)/synth.log; exit 1; }
	python3 tools/revision_patch.py tidy $(REVISION_WORK)/revision.v eco/revision.v
	@grep -E 'cells, .* registers' $(REVISION_WORK)/synth.log

# ----------------------------------------------------------------------------
# Proofs against the revised RTL
# ----------------------------------------------------------------------------
# Arguments: check name, netlist, hint folder, extra reference options, and
# optionally extra job lines (with @ for a line break) that replace the
# template's claim. As equiv_check, with the revised RTL for the reference.
REVISED_EQUIV_RTL = $(REVISED_RTL)/kangra_pkg.sv $(filter-out %/kangra_pkg.sv,$(sort $(wildcard $(REVISED_RTL)/*.sv)))

define revision_equiv
	@mkdir -p $(EQUIV_DIR)/$(1)
	@echo "equiv $(1): reference from $(REVISED_RTL), $(EQUIV_DIR)/$(1)/reference.v"
	@gatesyn ref --top kangra_hds $(addprefix --lib ,$(EQUIV_LIBERTY)) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(4) \
	    --findings $(EQUIV_DIR)/$(1)/findings.txt -o $(EQUIV_DIR)/$(1)/reference.v $(REVISED_EQUIV_RTL) \
	    > $(EQUIV_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	@sed -e "s|@REFERENCE@|equiv/$(1)/reference.v|g" \
	     -e "s|@NETLIST@|$(patsubst $(BUILD)/%,%,$(2))|" \
	     -e "s|@HINTS@|$(patsubst $(BUILD)/%,%,$(3))|" \
	     -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	     -e "s|@THREADS@|$(THREADS)|" \
	     -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	     -e "s|@OUT@|equiv/$(1)|g" \
	     tools/equiv_job.yaml $(if $(5),| sed -e '/^mode: /d') > $(EQUIV_DIR)/$(1)/job.yaml
	$(if $(5),@echo '$(5)' | tr '@' '\n' >> $(EQUIV_DIR)/$(1)/job.yaml)
	@echo "equiv $(1): eqcheck of $(2), log $(EQUIV_DIR)/$(1)/eqcheck.log"
	@cd "$$(realpath $(BUILD))" && { \
	    eqcheck --config equiv/$(1)/job.yaml > equiv/$(1)/eqcheck.out 2>&1; status=$$?; \
	    grep -h -o 'Verdict: .*' equiv/$(1)/eqcheck.out || tail -20 equiv/$(1)/eqcheck.out; \
	    echo "equiv $(1): eqcheck exit $$status"; exit $$status; }
endef


.PHONY: equiv-revised-synth equiv-revised-routed equiv-revised-routed-reset equiv-revised-cases revised-netlist

# The revised netlist: the base's routed netlist with the gate-level patch,
# before the layout stage places and repairs it. The revised sign-off
# compares the revised layout with it, since the layout holds the base's
# cells and the patch, not a new synthesis of the revised RTL.
REVISED_PATCHED := $(REVISED_DIR)/netlist/kangra_hds.v

revised-netlist: $(REVISED_PATCHED)
$(REVISED_PATCHED): $(FINAL_DB) eco/revision.v eco/connections.tsv flow/revision_patch.tcl tools/revision_netlist.tcl
	@mkdir -p $(dir $@)
	FLOW_INPUT=$(FINAL_DB) FLOW_OUTPUT=$@.tmp REVISION_NETLIST=eco/revision.v REVISION_CONNECTIONS=eco/connections.tsv \
	    REVISION_KEEP_SCAN=1 $(LAYPNR) tools/revision_netlist.tcl > $(dir $@)/netlist.log 2>&1 \
	    || { tail -20 $(dir $@)/netlist.log; exit 1; }
	@mv $@.tmp $@
	@grep '^revision:' $(dir $@)/netlist.log

equiv-revised-synth: $(REVISED_NETLIST)
	$(call revision_equiv,revised_synth,$(REVISED_NETLIST),$(REVISED_SYNTH)/stages)

# The revised layout's netlist, without physical cells and scan outputs
REVISED_EQUIV_ROUTED := $(EQUIV_DIR)/revised_routed/kangra_hds.v

$(REVISED_EQUIV_ROUTED): $(REVISED_FINAL_DB)
	@mkdir -p $(dir $@)
	FLOW_INPUT=$(REVISED_FINAL_DB) FLOW_OUTPUT=$@ $(LAYPNR) tools/revision_netlist.tcl \
	    > $(dir $@)/netlist.log 2>&1 || { tail -20 $(dir $@)/netlist.log; exit 1; }

equiv-revised-routed: $(REVISED_EQUIV_ROUTED) $(REVISED_MARK)
	$(call revision_equiv,revised_routed,$(REVISED_EQUIV_ROUTED),$(SYNTH_DIR)/stages,--remove-port scan_out)

# The same netlist from the reset alone (both domains held in reset for 16
# ticks), a weaker claim than every power-up. The base's poison counters,
# which the revised RTL no longer has, stay in the layout behind the patch.
equiv-revised-routed-reset: $(REVISED_EQUIV_ROUTED) $(REVISED_MARK)
	$(call revision_equiv,revised_routed_reset,$(REVISED_EQUIV_ROUTED),$(SYNTH_DIR)/stages,--remove-port scan_out,mode: reset@reset: {core_rst_n: 0$(equiv_comma) host_rst_n: 0}@reset_cycles: 16)

# The same proof on a copy in which the output register's valid and data
# valid swap their frozen next states must fail (exit 1), neither pass nor
# end without an answer.
REVISED_EQUIV_BAD := $(EQUIV_DIR)/revised_bad/kangra_hds.v

equiv-revised-cases: $(REVISED_EQUIV_ROUTED) $(REVISED_MARK)
	@mkdir -p $(dir $(REVISED_EQUIV_BAD))
	python3 tests/swap_pins.py $(REVISED_EQUIV_ROUTED) $(REVISED_EQUIV_BAD) \
	    eco_u_kill.u_valid_next/A eco_u_kill.u_data_next/A
	@$(MAKE) --no-print-directory revised-bad-proof > $(EQUIV_DIR)/revised_bad/proof.txt 2>&1; \
	cat $(EQUIV_DIR)/revised_bad/proof.txt; \
	if grep -q 'eqcheck exit 1$$' $(EQUIV_DIR)/revised_bad/proof.txt; then \
	    echo "equiv-revised-cases: the swapped pins fail, as they must"; \
	else echo "equiv-revised-cases: the swapped pins were not found"; exit 1; fi

.PHONY: revised-bad-proof
revised-bad-proof:
	$(call revision_equiv,revised_bad,$(REVISED_EQUIV_BAD),$(SYNTH_DIR)/stages,--remove-port scan_out)
