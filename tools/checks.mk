# ============================================================================
# checks.mk : the project's own checks on the final layout
# ============================================================================

CHECKS_DIR     = $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_JOBS    ?= 2
RTL_DIR       ?= rtl
CHECK_NETLIST ?= $(FINAL_NETLIST)

CELL_MODELS    = $(CHECKS_DIR)/cells.v
SRAM_MODELS    = $(wildcard tb/models/fakeram*.v)
GATE_MODELS    = $(CELL_MODELS) tests/cells/clock_gate_cells.sv $(SRAM_MODELS)
CHECK_RTL      = $(RTL_DIR)/kangra_pkg.sv $(filter-out %/kangra_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

POPPY_SIM      = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

.PHONY: own-checks own-check-cases scan-shift reset-states vt-share clock-slew

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models of every cell from the kit's Liberty, for netlists.
$(CELL_MODELS): tests/cells/cell_models.tcl
	@mkdir -p $(dir $@)
	MODELS_OUT=$@.tmp yosys -q -c tests/cells/cell_models.tcl > $(CHECKS_DIR)/cells.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/cells.log; exit 1; }
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Arguments: netlist, output folder. The chains are traced in the netlist,
# and their lengths and inversions go into the testbench.
define scan_shift
	@mkdir -p $(2)
	tclsh tests/scan_shift/trace_chains.tcl $(1) $(2)/scan_chains.svh $(2)/scan_chains.txt
	@$(POPPY_SIM) -nospecify --top scan_shift_tb +incdir+$(2) $(GATE_MODELS) $(1) tests/scan_shift/scan_shift_tb.sv \
	    > $(2)/sim.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL) +chain|^chain |scan shift:' $(2)/sim.log | awk '!seen[$$0]++'; \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift: all' $(2)/sim.log; then \
	    grep -q 'scan shift:' $(2)/sim.log || tail -5 $(2)/sim.log; \
	    echo "scan-shift: failed, log $(2)/sim.log"; exit 1; fi
endef

scan-shift: $(CELL_MODELS)
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS_DIR)/scan_shift)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# Arguments: run name, design files, simulator options, output folder.
define reset_states
	@mkdir -p $(4)
	@$(POPPY_SIM) $(3) --top reset_states_tb $(2) tests/reset_states/reset_states_tb.sv \
	    > $(4)/$(1).log 2>&1; status=$$?; \
	echo "reset-states $(1):"; grep -E '^(ok|FAIL) |is [01xz]+ at|reset states:' $(4)/$(1).log | awk '!seen[$$0]++'; \
	if [ $$status -ne 0 ] || ! grep -q '^reset states: all' $(4)/$(1).log; then \
	    grep -q 'reset states:' $(4)/$(1).log || tail -5 $(4)/$(1).log; \
	    echo "reset-states: $(1) failed, log $(4)/$(1).log"; exit 1; fi
endef

# The RTL and the final netlist both run. The netlist, from its cells, also
# shows an unknown that a branch on an unknown condition hides in the RTL.
reset-states: $(CELL_MODELS)
	@failed=""; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-states-rtl || failed="$$failed rtl"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-states-netlist || failed="$$failed netlist"; \
	if [ -n "$$failed" ]; then echo "reset-states: failed:$$failed"; exit 1; fi

.PHONY: reset-states-rtl reset-states-netlist
reset-states-rtl:
	$(call reset_states,rtl,$(CHECK_RTL) tests/cells/clock_gate_cells.sv $(SRAM_MODELS),,$(CHECKS_DIR)/reset_states)

reset-states-netlist: $(CELL_MODELS)
	$(call reset_states,netlist,$(GATE_MODELS) $(CHECK_NETLIST),-nospecify,$(CHECKS_DIR)/reset_states)

# ----------------------------------------------------------------------------
# Threshold flavors
# ----------------------------------------------------------------------------
vt-share:
	tclsh tests/check_vt_share.tcl $(FINAL_DEF) $(FINAL_NETLIST)

# ----------------------------------------------------------------------------
# Clock tree slew, every mode and corner
# ----------------------------------------------------------------------------
clock-slew:
	CHECK_JOBS=$(CHECK_JOBS) tclsh tests/check_clock_tree.tcl $(FINAL_DEF) $(FINAL_SPEF)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@failed=""; \
	for check in scan-shift reset-states vt-share clock-slew; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its case in tests/cases, and for the reason that
# the case was written for. The clock case puts 1 pF on the clock port of
# the final layout.
CASES_DIR = $(CHECKS_DIR)/cases

own-check-cases: $(CELL_MODELS)
	@mkdir -p $(CASES_DIR); failed=""; \
	expect() { name=$$1; pattern=$$2; shift 2; \
	    if "$$@" > $(CASES_DIR)/$$name.log 2>&1; then echo "FAIL $$name: the check passed a bad input"; failed="$$failed $$name"; \
	    elif grep -q -E "$$pattern" $(CASES_DIR)/$$name.log; then echo "ok   $$name: failed as expected, $$(grep -m1 -E "$$pattern" $(CASES_DIR)/$$name.log)"; \
	    else echo "FAIL $$name: failed for another reason, log $(CASES_DIR)/$$name.log"; failed="$$failed $$name"; fi; }; \
	expect scan-shift '^FAIL chain  5:' \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift FINAL_NETLIST=tests/cases/bad_scan_netlist.v CHECKS_DIR=$(CASES_DIR); \
	expect reset-states '^FAIL ntf_valid ' \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-states-rtl CHECK_RTL=tests/cases/bad_reset_top.sv CHECKS_DIR=$(CASES_DIR); \
	expect vt-share '^FAIL bad_vt_share.def .*SLVT 50.0%' \
	    tclsh tests/check_vt_share.tcl tests/cases/bad_vt_share.def; \
	expect clock-slew '^ +func +slow +core_clk +slew +[1-9][0-9]{2,}\.[0-9] ps over the limit' \
	    env CHECK_MODES=func CHECK_CORNERS=slow tclsh tests/check_clock_tree.tcl $(FINAL_DEF) tests/cases/bad_clock_slew.spef; \
	if [ -n "$$failed" ]; then echo "own-check-cases: failed:$$failed"; exit 1; fi; \
	echo "own-check-cases: every check failed on its bad input"
