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

# Revision 1.3: the revised testbench with the page-0 test, run against the
# revised RTL with the page-0 guard.
METAL_BENCH := $(BUILD)/metal
METAL_CASES := $(BUILD)/metal_cases

.PHONY: metal-tb bench-metal bench-metal-case
metal-tb: revised-tb
	rm -rf $(METAL_BENCH)/tb
	mkdir -p $(METAL_BENCH)
	cp -r $(REVISED_BENCH)/tb $(METAL_BENCH)/tb
	patch -d $(METAL_BENCH)/tb -p1 --no-backup-if-mismatch -s < eco/metal/tb.patch

bench-metal: metal-rtl metal-tb
	BENCH_BUILD=$(METAL_BENCH)/bench BENCH_PLUSARGS=+ordering=revised bash $(METAL_BENCH)/tb/run_bench.sh $(TESTS)

# The page-0 test must fail, at its first failure, on the revised RTL without
# the guard, on a guard that counts a waiting post in every cycle and on a
# guard that counts page 0 but still stores it.
bench-metal-case: revised-rtl metal-rtl metal-tb
	@failed=""; \
	expect() { name=$$1; source=$$2; pattern=$$3; work=$(METAL_CASES)/$$name; \
	    rm -rf $$work; mkdir -p $$work; cp -r $$source $$work/rtl; \
	    if [ -f tests/cases/$$name.patch ]; then \
	        patch -d $$work -p1 --no-backup-if-mismatch -s < tests/cases/$$name.patch || { failed="$$failed $$name"; return; }; fi; \
	    rtl_files="$$work/rtl/kangra_pkg.sv $$(ls $$work/rtl/*.sv | grep -v '/kangra_pkg.sv$$' | tr '\n' ' ')"; \
	    if RTL_FILES="$$rtl_files" BENCH_BUILD=$$work/bench BENCH_PLUSARGS=+ordering=revised \
	            bash $(METAL_BENCH)/tb/run_bench.sh page_zero > $$work/run.log 2>&1; then \
	        echo "FAIL $$name: the page-0 test passed a bad input"; failed="$$failed $$name"; \
	    elif grep -m1 '^BENCH FAIL' $$work/bench/page_zero.log 2>/dev/null | grep -q -E "$$pattern"; then \
	        echo "ok   $$name: failed as expected, $$(grep -m1 '^BENCH FAIL' $$work/bench/page_zero.log)"; \
	    else echo "FAIL $$name: failed for another reason, log $$work/run.log"; failed="$$failed $$name"; fi; }; \
	expect no_guard $(REVISED_RTL) 'page-0 post alone: counter 3 read 0, expected 1$$'; \
	expect bad_zero_count $(METAL_RTL) 'page-0 posts behind returns: counter 3 read [0-9]+, expected [0-9]+$$'; \
	expect bad_zero_store $(METAL_RTL) 'burst 0 took page 0, which is reserved$$'; \
	if [ -n "$$failed" ]; then echo "bench-metal-case: failed:$$failed"; exit 1; fi; \
	echo "bench-metal-case: the page-0 test failed on every bad input"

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
