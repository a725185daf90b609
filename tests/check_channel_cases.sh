#!/usr/bin/env bash
# ============================================================================
# check_channel_cases.sh : channel check on its own layout cases
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

failed=0

# expect CASE_DEF CASE_REPORT EXIT TEXT
expect() {
    local def=$1 report=$2 want_status=$3 want_text=$4
    local output status
    output=$(tclsh tests/check_channels.tcl "$def" "$report" 2>&1)
    status=$?
    if [[ $status -eq $want_status ]] && grep -q -- "$want_text" <<< "$output"; then
        echo "ok   $(basename "$def") with $(basename "$report"): exit $status, $want_text"
    else
        echo "FAIL $(basename "$def") with $(basename "$report"): exit $status, expected $want_status and '$want_text'"
        grep -E '^(ok|FAIL|congestion)' <<< "$output"
        failed=1
    fi
}

# Widened channel between the rows
# The rows stand 20.76 um apart, so only the list of the base's channels
# keeps that gap counted. An overflow there must fail, one elsewhere not.
expect tests/cases/channels_widened.def tests/cases/channels_overflow.rpt 1 \
    "1 tracks of overflow in 1 of 21 macro channels"
expect tests/cases/channels_widened.def tests/cases/channels_clean.rpt 0 \
    "no overflow in 21 macro channels"

exit $failed
