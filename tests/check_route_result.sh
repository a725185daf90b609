#!/usr/bin/env bash
# ============================================================================
# check_route_result.sh : router markers and final slack against pending
# ============================================================================
# Usage: tests/check_route_result.sh FINAL_LOG DRC_REPORT [PENDING]

set -u
final_log=$1
drc_report=$2
pending=${3:-signoff/pending}

for file in "$final_log" "$drc_report"; do
    [[ -f $file ]] || { echo "route result: missing $file"; exit 1; }
done

listed() {
    [[ -f $pending ]] && grep -q "^$1" "$pending"
}

failures=0

# Router markers
markers=$(grep -c -E '^ *(violation|Violation|type:)' "$drc_report" || true)
if [[ $markers -gt 0 ]]; then
    if listed kangra_hds:routing; then
        echo "route result: $markers router markers, listed in $pending"
    else
        echo "route result: FAIL, $markers router markers"
        failures=$((failures + 1))
    fi
fi

# Final slack by corner
rows=$(grep -E '^final: (slow|fast) ' "$final_log")
if [[ -z $rows ]]; then
    echo "route result: FAIL, no final slack lines in $final_log"
    exit 1
fi
while read -r _ corner setup _ hold _; do
    for kind in setup hold; do
        value=${!kind}
        if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            echo "route result: FAIL, unreadable $kind slack '$value' at $corner"
            failures=$((failures + 1))
        elif [[ $value == -* ]]; then
            if listed "route-slack "; then
                echo "route result: $kind slack $value ps at $corner, listed in $pending"
            else
                echo "route result: FAIL, $kind slack $value ps at $corner"
                failures=$((failures + 1))
            fi
        else
            echo "route result: $kind slack $value ps at $corner"
        fi
    done
done <<< "$rows"

[[ $failures -eq 0 ]] && echo "route result: pass"
[[ $failures -eq 0 ]]
