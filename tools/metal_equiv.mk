# ============================================================================
# metal_equiv.mk : revision 1.3 layout proved against its RTL
# ============================================================================

METAL_EQUIV_NETLIST := $(EQUIV_DIR)/metal_layout/kangra_hds.v
METAL_EQUIV_HINTS   ?= $(SYNTH_DIR)/stages
METAL_EQUIV_RTL      = $(METAL_RTL)/kangra_pkg.sv $(filter-out %/kangra_pkg.sv,$(sort $(wildcard $(METAL_RTL)/*.sv)))

.PHONY: equiv-metal equiv-metal-cases metal-bad-proof

# ----------------------------------------------------------------------------
# Layout netlist and used spares
# ----------------------------------------------------------------------------
# As for the revised layout: no physical cells and no scan outputs.
$(METAL_EQUIV_NETLIST): $(METAL_FINAL_DB)
	@mkdir -p $(dir $@)
	FLOW_INPUT=$(METAL_FINAL_DB) FLOW_OUTPUT=$@.tmp $(LAYPNR) tools/revision_netlist.tcl \
	    > $(dir $@)/netlist.log 2>&1 || { tail -20 $(dir $@)/netlist.log; exit 1; }
	@mv $@.tmp $@

# The spare check writes the used list and fails on a layout whose spares
# are out of place.
$(METAL_SPARES_USED): $(METAL_FINAL_DEF) eco/metal/patch.v eco/metal/connections.tsv
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory metal-spares

# ----------------------------------------------------------------------------
# Proof with the guard's registers paired
# ----------------------------------------------------------------------------
# Arguments: check name and netlist. The guard's flops are spares of the
# base and keep their spare names in the layout, so a copy of the netlist
# gives each the name of its RTL register. eqcheck then pairs them by name
# and finds the inversion of their QN output itself. Only exit 0 passes.
define metal_equiv
	@mkdir -p $(EQUIV_DIR)/$(1)
	@echo "equiv $(1): reference from $(METAL_RTL), $(EQUIV_DIR)/$(1)/reference.v"
	@gatesyn ref --top kangra_hds $(addprefix --lib ,$(EQUIV_LIBERTY)) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/$(1)/findings.txt -o $(EQUIV_DIR)/$(1)/reference.v $(METAL_EQUIV_RTL) \
	    > $(EQUIV_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	python3 flow/metal_register_map.py map $(METAL_SPARES_USED) eco/metal/patch.v $(EQUIV_DIR)/$(1)/reference.v \
	    $(EQUIV_DIR)/$(1)/register_map.tsv
	python3 flow/metal_register_map.py name $(EQUIV_DIR)/$(1)/register_map.tsv $(2) $(EQUIV_DIR)/$(1)/kangra_hds.v
	@sed -e "s|@REFERENCE@|equiv/$(1)/reference.v|g" \
	     -e "s|@NETLIST@|equiv/$(1)/kangra_hds.v|" \
	     -e "s|@HINTS@|$(patsubst $(BUILD)/%,%,$(METAL_EQUIV_HINTS))|" \
	     -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	     -e "s|@THREADS@|$(THREADS)|" \
	     -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	     -e "s|@OUT@|equiv/$(1)|g" \
	     tools/equiv_job.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	@echo "equiv $(1): eqcheck of $(2), log $(EQUIV_DIR)/$(1)/eqcheck.log"
	@cd "$$(realpath $(BUILD))" && { \
	    start=$$(date +%s); \
	    eqcheck --config equiv/$(1)/job.yaml > equiv/$(1)/eqcheck.out 2>&1; status=$$?; \
	    grep -h -o 'Verdict: .*' equiv/$(1)/eqcheck.out || tail -20 equiv/$(1)/eqcheck.out; \
	    grep -h -e 'Found difference for' -e 'diagnosis: .*partner' equiv/$(1)/eqcheck.log | cut -d' ' -f5-; \
	    echo "equiv $(1): eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }
endef

equiv-metal: $(METAL_EQUIV_NETLIST) $(METAL_SPARES_USED) $(METAL_MARK)
	$(call metal_equiv,metal_routed,$(METAL_EQUIV_NETLIST))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy in which one guard gate, named by its role in the patch, has two
# input nets swapped must fail with a difference (exit 1), neither pass nor
# end without an answer.
METAL_EQUIV_CASE := tests/cases/bad_metal_pool_gate.txt
METAL_EQUIV_BAD  := $(EQUIV_DIR)/metal_bad/layout.v

equiv-metal-cases: $(METAL_EQUIV_NETLIST) $(METAL_SPARES_USED) $(METAL_MARK)
	@mkdir -p $(dir $(METAL_EQUIV_BAD))
	read role first second < <(grep -v '^#' $(METAL_EQUIV_CASE)); \
	    gate=$$(grep -oP "^\s*\w+\s+\K\w+(?=\s*\(.*//\s*$$role\s*$$)" eco/metal/patch.v); \
	    test -n "$$gate" || { echo "equiv-metal-cases: no $$role gate in eco/metal/patch.v"; exit 1; }; \
	    python3 tests/swap_pins.py $(METAL_EQUIV_NETLIST) $(METAL_EQUIV_BAD) $$gate/$$first $$gate/$$second
	@$(MAKE) --no-print-directory metal-bad-proof > $(dir $(METAL_EQUIV_BAD))/proof.txt 2>&1; \
	cat $(dir $(METAL_EQUIV_BAD))/proof.txt; \
	if grep -q 'eqcheck exit 1 ' $(dir $(METAL_EQUIV_BAD))/proof.txt; then \
	    echo "equiv-metal-cases: the swapped pins fail, as they must"; \
	else echo "equiv-metal-cases: the swapped pins were not found"; exit 1; fi

metal-bad-proof:
	$(call metal_equiv,metal_bad,$(METAL_EQUIV_BAD))
