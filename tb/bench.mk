# ============================================================================
# bench.mk : top-level testbench runs
# ============================================================================

.PHONY: bench bench-revised

REVISED_BENCH := $(BUILD)/revised

# Builds the testbench in the simulator and runs every test, or TESTS="crc poison".
bench:
	BENCH_BUILD=$(BUILD)/bench bash tb/run_bench.sh $(TESTS)

# Revised logic: a copy of the testbench with its late-change patch, built
# against the revised RTL, runs every test with the revised ordering.
.PHONY: revised-tb
revised-tb:
	rm -rf $(REVISED_BENCH)/tb
	mkdir -p $(REVISED_BENCH)
	cp -r tb $(REVISED_BENCH)/tb
	patch -d $(REVISED_BENCH)/tb -p1 --no-backup-if-mismatch -s < eco/tb.patch

bench-revised: revised-rtl revised-tb
	BENCH_BUILD=$(REVISED_BENCH)/bench BENCH_PLUSARGS=+ordering=revised bash $(REVISED_BENCH)/tb/run_bench.sh $(TESTS)

# Each bound check must fail on a copy of the RTL that breaks its rule: the
# slot check on a header store that keeps the slots of cancelled frames, the
# ring check on a pool that reads its ring while empty.
BENCH_CASES := $(BUILD)/bench_cases

.PHONY: bench-check-cases
bench-check-cases:
	@failed=""; \
	expect() { name=$$1; test=$$2; pattern=$$3; work=$(BENCH_CASES)/$$name; \
	    rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	    patch -d $$work -p1 --no-backup-if-mismatch -s < tests/cases/$$name.patch || { failed="$$failed $$name"; return; }; \
	    rtl_files="$$work/rtl/kangra_pkg.sv $$(ls $$work/rtl/*.sv | grep -v '/kangra_pkg.sv$$' | tr '\n' ' ')"; \
	    if RTL_FILES="$$rtl_files" BENCH_BUILD=$$work/bench bash tb/run_bench.sh $$test > $$work/run.log 2>&1; then \
	        echo "FAIL $$name: the bench passed a bad input"; failed="$$failed $$name"; \
	    elif grep -q -E "$$pattern" $$work/bench/$$test.log; then \
	        echo "ok   $$name: failed as expected, $$(grep -m1 -E "$$pattern" $$work/bench/$$test.log)"; \
	    else echo "FAIL $$name: failed for another reason, log $$work/bench/$$test.log"; failed="$$failed $$name"; fi; }; \
	expect bad_slot_return crc 'Assertion failed in .*u_slot_check\.slots_within_entries'; \
	expect bad_ring_read workload 'Assertion failed in .*u_ring_check\.ring_read_written'; \
	if [ -n "$$failed" ]; then echo "bench-check-cases: failed:$$failed"; exit 1; fi; \
	echo "bench-check-cases: every bound check failed on its bad input"
