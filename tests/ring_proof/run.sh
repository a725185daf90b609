#!/usr/bin/env bash
# ============================================================================
# run.sh : proof of the page pool ring check
# ============================================================================
# Usage: run.sh WORK_DIR RTL_DIR

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$1
rtl=$(realpath "$2")

rm -rf "$work"
mkdir -p "$work"

# The formal reader takes no implication in a property, so the pool's own
# assertions are rewritten as !a || b in the copy.
perl -pe 's/disable iff \(reset\) (.*?) \|-> (.*?)\);/disable iff (reset) !($1) || ($2));/' \
    "$rtl/kangra_page_pool.sv" > "$work/kangra_page_pool.sv"
if grep -q -- '|->' "$work/kangra_page_pool.sv"; then
    echo "ring-proof: an implication in the pool's assertions was not rewritten"
    exit 1
fi
cp "$rtl/kangra_sram_256x32.sv" "$rtl/kangra_clock_gate.sv" "$root/tb/kangra_hds_checks.sv" "$here/ring_proof.sv" \
   "$here/macro_stub.sv" "$here/ring.sby" "$work/"

start=$SECONDS
(cd "$work" && sby -f ring.sby > ring.out 2>&1)
status=$?
seconds=$((SECONDS - start))
grep -E 'summary: (engine|  failed|successful)' "$work/ring.out" | sed 's/^SBY [0-9:]* \[ring\] //'
if [[ $status -eq 0 ]] && grep -q 'DONE (PASS, rc=0)' "$work/ring.out"; then
    echo "ring-proof: PASS in $seconds s"
else
    echo "ring-proof: FAIL in $seconds s (sby exit $status, log $work/ring.out)"
    exit 1
fi
