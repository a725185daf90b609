#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench and run its tests
# ============================================================================
# BENCH_BUILD moves the build folder, RTL_FILES replaces the design's
# sources, BENCH_EXTRA_FILES adds checks after the bound ones, BENCH_THREADS
# and BENCH_OPT set the build threads and the C++ optimization, and
# BENCH_PLUSARGS is added to every run. Named tests are run alone.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=${PERIOD_NS:-0.709}
threads=${BENCH_THREADS:-4}
opt=${BENCH_OPT:--O0}

runs=(
  "+test=workload +seed=1"
  "+test=latency +seed=2"
  "+test=crc +seed=3"
  "+test=poison +seed=4"
  "+test=config +seed=5"
  "+test=pool +seed=6"
  "+test=credits +seed=7"
  "+test=headers +seed=8"
  "+test=reset_core +seed=9"
  "+test=reset_host +seed=10"
  "+test=reset_both +seed=11"
  "+test=mix_minimum +seed=15"
  "+test=config_mix +seed=20"
  "+test=config_burst +seed=21"
  "+test=config_runs +seed=22"
  "+test=slow_w +seed=34 +run_limit_ns=200000"
  "+test=full_ring +seed=18"
  "+test=random +seed=12"
  "+test=wready_after_address +seed=13"
  "+test=clock_drift +seed=14 +host_period_ns=1.0037"
)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES="$root/rtl/kangra_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/kangra_pkg.sv$' | tr '\n' ' ')"
fi

bench_packages="$root/tb/kangra_tb_pkg.sv $root/tb/kangra_hds_model.sv"
bench_files="$root/tb/kangra_mac_driver.sv $root/tb/kangra_axi_slave.sv $root/tb/kangra_ntf_consumer.sv
  $root/tb/kangra_host_model.sv $root/tb/kangra_hds_tb.sv"

# Checks on the design's internal state are bound in here only, because the
# sign-off bench must stay at the ports.
bound_checks="$root/tb/kangra_hds_checks.sv $root/tb/kangra_hds_binds.sv"

mkdir -p "$build"
build=$(cd "$build" && pwd)
echo "building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$threads" -MAKEFLAGS "OPT_FAST=$opt OPT_GLOBAL=-O1" --output-split-cfuncs 1000 --output-groups 4 \
      --top-module kangra_hds_tb -Mdir "$build/obj" \
      $bench_packages $RTL_FILES "$root"/tb/models/*.v $bound_checks ${BENCH_EXTRA_FILES:-} $bench_files > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
selected=()
if [ $# -eq 0 ]; then
  selected=("${runs[@]}")
else
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in
        "+test=$name "*) selected+=("$run") ;;
      esac
    done
  done
fi

failed=0
total_start=$(date +%s.%N)
for run in "${selected[@]}"; do
  name=$(echo "$run" | sed 's/^+test=\([a-z_]*\).*/\1/')
  log="$build/$name.log"
  start=$(date +%s.%N)
  (cd "$root" && timeout 300 "$build/obj/Vkangra_hds_tb" $run +period_ns=$period_ns ${BENCH_PLUSARGS:-}) > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  last=$(grep -v -e '^- ' -e '^GATES ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-20s %6.1f s  exit %-3s %s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$status" "$last" "$figures"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
    grep -m 4 'BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done
total_end=$(date +%s.%N)
printf 'total %.1f s, %d of %d runs failed\n' "$(echo "$total_end - $total_start" | bc)" "$failed" "${#selected[@]}"
[ "$failed" -eq 0 ]
