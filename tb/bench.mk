# ============================================================================
# bench.mk : top-level testbench runs
# ============================================================================

.PHONY: bench

# Builds the testbench in the simulator and runs every test, or TESTS="crc poison".
bench:
	BENCH_BUILD=$(BUILD)/bench bash tb/run_bench.sh $(TESTS)
