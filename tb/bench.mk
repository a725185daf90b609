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
