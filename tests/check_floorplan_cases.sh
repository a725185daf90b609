#!/usr/bin/env bash
# ============================================================================
# check_floorplan_cases.sh : outline check on its own layout cases
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

failed=0

# expect CASE_DEF LINE
# The cases hold an outline alone, so only the outline's lines are read.
expect() {
    local def=$1 want=$2
    local output line
    output=$(tclsh tests/check_floorplan.tcl "$def" tests/cases/bad_floorplan.v 2>&1)
    line=$(grep -E '^(ok|FAIL) +outline_notch ' <<< "$output")
    if [[ -n $line ]] && grep -q -E -- "$want" <<< "$line"; then
        echo "ok   $(basename "$def"): $line"
    else
        echo "FAIL $(basename "$def"): expected '$want', got '${line:-no outline_notch line}'"
        failed=1
    fi
}

# A notch one grid step short of 0.45 H must fail, and the floorplan's own
# notch must pass.
expect tests/cases/notch_short.def '^FAIL +outline_notch +notch 138.24 x 86.40 um'
expect tests/cases/notch_full.def '^ok +outline_notch +notch 138.24 x 88.56 um'

exit $failed
