# ============================================================================
# gates.mk : testbench runs with the SRAM clock gate checks
# ============================================================================

.PHONY: bench-gates bench-gates-case

GATES_CHECK := $(CURDIR)/tests/gates/kangra_macro_gates.sv
GATES_BENCH := $(BUILD)/gates
GATES_CASES := $(BUILD)/gates_cases

# Every test of the testbench, or TESTS="crc poison", on the design's RTL
# with the gate checks bound in. The workload run's access table follows.
bench-gates:
	BENCH_BUILD=$(GATES_BENCH)/bench BENCH_EXTRA_FILES=$(GATES_CHECK) bash tb/run_bench.sh $(TESTS)
	@if [ -f $(GATES_BENCH)/bench/workload.log ]; then grep '^GATES ' $(GATES_BENCH)/bench/workload.log; fi

# The workload test must stop at the gate checks' first failure on a staging
# gate held open, a ring gate held open and header gates closed for writes.
bench-gates-case:
	@failed=""; \
	expect() { name=$$1; pattern=$$2; work=$(GATES_CASES)/$$name; \
	    rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	    patch -d $$work -p1 --no-backup-if-mismatch -s < tests/cases/gates/$$name.patch || { failed="$$failed $$name"; return; }; \
	    rtl_files="$$work/rtl/kangra_pkg.sv $$(ls $$work/rtl/*.sv | grep -v '/kangra_pkg.sv$$' | tr '\n' ' ')"; \
	    if RTL_FILES="$$rtl_files" BENCH_BUILD=$$work/bench BENCH_EXTRA_FILES=$(GATES_CHECK) \
	            bash tb/run_bench.sh workload > $$work/run.log 2>&1; then \
	        echo "FAIL $$name: the gate checks passed a bad input"; failed="$$failed $$name"; \
	    elif grep -m1 '%Error' $$work/bench/workload.log 2>/dev/null | grep -q -E "$$pattern"; then \
	        echo "ok   $$name: failed as expected, $$(grep -m1 '%Error' $$work/bench/workload.log)"; \
	    else echo "FAIL $$name: failed for another reason, log $$work/bench/workload.log"; failed="$$failed $$name"; fi; }; \
	expect staging_gate_open 'Assertion failed in .*u_macro_gates\.monitor\[[0-7]\]\.u_monitor\.exact\.gate_open_without_access'; \
	expect pool_gate_open 'Assertion failed in .*u_macro_gates\.pool_gate\[[0-7]\]\.ring_gate_superset'; \
	expect header_gate_write 'Assertion failed in .*u_macro_gates\.monitor\[(8|9|1[0-5])\]\.u_monitor\.gate_closed_in_access'; \
	if [ -n "$$failed" ]; then echo "bench-gates-case: failed:$$failed"; exit 1; fi; \
	echo "bench-gates-case: the gate checks failed on every bad input"
