#!/usr/bin/env bash
# ============================================================================
# run.sh : open equivalence of the RTL against release 1.0
# ============================================================================
# Usage: run.sh WORK_DIR RTL_DIR JOBS [MODULE ...]
# MODULE is queue, output or tracker (all three by default).

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$1
rtl=$(realpath "$2")
jobs=$3
shift 3
modules=("$@")
[[ ${#modules[@]} -eq 0 ]] && modules=(queue output tracker)

frozen=086a674

# Both sources side by side
rm -rf "$work"
mkdir -p "$work/frozen" "$work/rtl"
for file in "$rtl"/*.sv; do
    name=$(basename "$file")
    git -C "$here" show "$frozen:rtl/$name" > "$work/frozen/$name" 2> /dev/null || rm -f "$work/frozen/$name"
    cp "$file" "$work/rtl/$name"
done
cp "$here/macros.sv" "$here"/*.eqy "$work/"

# One proof per module
failed=0
for module in "${modules[@]}"; do
    start=$SECONDS
    (cd "$work" && eqy -f -j "$jobs" "$module.eqy" > "$module.out" 2>&1)
    status=$?
    seconds=$((SECONDS - start))
    if [[ $status -eq 0 ]] && grep -q 'DONE (PASS, rc=0)' "$work/$module.out"; then
        echo "equiv-frozen-open $module: PASS in $seconds s"
    else
        failed=$((failed + 1))
        grep -h 'Failed to prove\|Could not prove\|ERROR' "$work/$module.out" | head -5
        echo "equiv-frozen-open $module: FAIL in $seconds s (eqy exit $status, log $work/$module.out)"
    fi
done

[[ $failed -eq 0 ]] || exit 1
