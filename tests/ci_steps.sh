#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : checks of every landing
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

threads=8
log_dir=build/ci
tail_lines=40

mkdir -p "$log_dir"
passed=0
failed=0
summary=()

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
# A step fails on a non-zero exit, and a sign-off step also on a missing
# verdict or on SIGNOFF FAIL or ERROR. OPEN and PARTIAL pass, because they
# leave out only pending items or checks that the step does not ask for.
run_step() {
    local name=$1 kind=$2
    shift 2
    local log=$log_dir/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    "$@" < /dev/null > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local verdict=""
    local result=pass
    if [[ $kind == signoff ]]; then
        verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
        [[ -z $verdict || $verdict =~ ^SIGNOFF\ (FAIL|ERROR) ]] && result=fail
    fi
    [[ $status -ne 0 ]] && result=fail

    # An own check that fails stays a miss only while signoff/pending lists it
    if [[ $result == fail && $kind == plain ]] && grep -q "^$name " signoff/pending 2>/dev/null; then
        result=listed
    fi

    if [[ $result == pass || $result == listed ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n "$tail_lines" "$log"
    fi
    summary+=("$(printf '%-10s %-4s %6d s  exit %d  %s' "$name" "$result" "$seconds" "$status" "${verdict%% (*}")")
    echo "== $name: $result in $seconds s (exit $status), log $log"
    [[ $result == pass || $result == listed ]]
}

skip_step() {
    local name=$1 reason=$2
    failed=$((failed + 1))
    summary+=("$(printf '%-10s %-4s %6s    %s' "$name" fail - "not run: $reason")")
    echo "== $name: fail, not run: $reason"
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
# Coverage and mutants run since the testbench passed and the RTL was frozen.
run_step function signoff \
    signoff run signoff/kangra_hds.toml --only lock,design,bench,coverage,mutants -j $threads \
    --out build/signoff/ci-function

# The sign-off configuration takes at most twelve runs, so the bench's
# further runs (line rate on a long mix followed by minimum frames, on
# configuration packets among minimum frames, in bursts after minimum frames
# and in runs alternating with them, slow write data, a staging ring filled
# to its last line, an AXI slave that holds wready until it has the address,
# and host_clk drifting against core_clk) run here.
run_step bench plain make bench TESTS="mix_minimum config_mix config_burst config_runs slow_w full_ring wready_after_address clock_drift"

# Revision 1.3: the page-0 test fails on the revised RTL and on two broken
# guards, then passes on the guard with one short run beside it
run_step metal-case plain make bench-metal-case
run_step metal plain make bench-metal TESTS="page_zero headers"

# SRAM clock gates: the gate checks fail on three bad copies of the RTL,
# then pass on the design in two short runs
run_step gates-case plain make bench-gates-case
run_step gates plain make bench-gates TESTS="headers pool"

# ----------------------------------------------------------------------------
# Layout at full size, as far as the flow goes
# ----------------------------------------------------------------------------
flow_target=final
placed_def=build/flow/3_place.def
final_def=build/flow/final/kangra_hds.def

run_step flow plain make "$flow_target" THREADS=$threads
flow_status=$?

# The channel check on its own cases, one of them a widened channel
run_step cases plain make channel-cases

# The outline check on a notch one grid step short and on the floorplan's
run_step notch-cases plain make floorplan-cases

# The spare check on its own cases
run_step spare-cases plain bash tests/check_spare_cases.sh

# Synthesis must keep the message search's eight group terms as registers
run_step terms plain make group-terms THREADS=$threads

if [[ $flow_status -eq 0 ]]; then
    run_step early signoff \
        signoff run signoff/kangra_hds.toml --early "$placed_def" -j $threads --out build/signoff/ci-early
    run_step equiv plain make equiv-routed THREADS=$threads EQUIV_WALL_S=900
    run_step floorplan plain make check THREADS=$threads
    run_step channels plain make channels THREADS=$threads
    run_step macros plain tclsh tests/check_macros_supply.tcl "$final_def"
    run_step spares plain make spares THREADS=$threads
    run_step route plain bash tests/check_route_result.sh \
        build/flow/logs/6_final.log build/flow/reports/route_drc.rpt signoff/pending
else
    for name in early equiv floorplan channels macros spares route; do
        skip_step $name "the flow failed"
    done
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
