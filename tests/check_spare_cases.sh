#!/usr/bin/env bash
# ============================================================================
# check_spare_cases.sh : spare check on altered copies of a layout
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

spares=${1:-tests/cases/spares/spares.txt}
layout=${2:-tests/cases/spares/layout.def}
work=${3:-}
failed=""
if [[ -z $work ]]; then
    work=$(mktemp -d)
    trap '[[ -z $failed ]] && rm -rf "$work"' EXIT
fi
mkdir -p "$work"
for file in "$spares" "$layout"; do
    if [[ ! -r $file ]]; then
        echo "FAIL spare cases: cannot read $file"
        exit 1
    fi
done

# Layout edits
# Names of spare cells are plain, so they match as whole fields. Connections
# are dropped before one is added, so that a pin can move between nets.
mutate() {
    local output=$1
    shift
    awk "$@" '
        /^COMPONENTS / { section = "components"; if (remove != "") $2 = $2 - 1; print; next }
        /^NETS / {
            section = "nets"
            if (new_net == "") { print; next }
            $2 = $2 + 1; print
            print "    - " new_net " + USE SIGNAL ;"
            next
        }
        /^END (COMPONENTS|NETS)/ { section = ""; print; next }
        section == "components" && $1 == "-" {
            if ($2 == remove) next
            if ($2 == resize) $3 = master
            if ($2 == move) { for (i = 1; i < NF; i++) if ($i == "(") { $(i + 1) += step; break } }
            print; next
        }
        section == "nets" {
            if (drop != "" && index($0, "( " drop " ")) {
                line = ""
                for (i = 1; i <= NF; i++) {
                    if ($i == "(" && $(i + 1) == drop && (drop_pin == "*" || $(i + 2) == drop_pin) && $(i + 3) == ")") { i += 3; continue }
                    line = line " " $i
                }
                $0 = "   " line
            }
            if (add_net != "" && $1 == "-" && $2 == add_net) $2 = $2 " ( " add " " add_pin " )"
            print; next
        }
        { print }' "$layout" > "$output"
}

# Net of a connection, or of the first output of an ICG master
net_of() {
    awk -v instance="$1" -v pin="$2" '
        /^COMPONENTS / { components = 1 }
        /^END COMPONENTS/ { components = 0 }
        components && $1 == "-" && $3 ~ /^ICG/ { gate[$2] = 1 }
        /^NETS / { nets = 1 }
        nets && $1 == "-" { net = $2 }
        nets {
            for (i = 1; i + 2 <= NF; i++) {
                if ($i != "(") continue
                if ($(i + 1) == instance && $(i + 2) == pin) { print net; exit }
                if (instance == "ICG" && ($(i + 1) in gate) && $(i + 2) == "GCLK") { print net; exit }
            }
        }' "$layout"
}

# First net of two or more cell pins that has no spare or port on its first line
signal_net() {
    awk '
        /^NETS / { nets = 1; next }
        nets && $1 == "-" && $0 !~ /spare_|\( PIN |clk|clock|tie/ {
            pins = 0
            for (i = 3; i <= NF && $i !~ /^\+/; i++) pins += $i == "("
            if (pins >= 2) { print $2; exit }
        }' "$layout"
}

first_spare() {
    awk -v master="$1" -v clock="${2:-}" '
        !/^#/ && $3 ~ "^" master "_" && (clock == "" || $7 == clock) { print $2; exit }' "$spares"
}

# expect NAME EXIT TEXT LIST LAYOUT [OPTIONS]
expect() {
    local name=$1 want_status=$2 want_text=$3 list=$4 def=$5
    shift 5
    python3 tests/check_spares.py "$list" "$def" "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -eq $want_status ]] && grep -q -E -- "$want_text" "$work/$name.log"; then
        echo "ok   $name: exit $status, $(grep -m1 -E -- "$want_text" "$work/$name.log")"
    else
        echo "FAIL $name: exit $status, expected $want_status and '$want_text', log $work/$name.log"
        failed="$failed $name"
    fi
}

# Copies of a full layout are large, so each goes once its cases passed.
tidy() {
    [[ $failed == "$failed_before" ]] && rm -f "$@"
    failed_before=$failed
}
failed_before=""

# Cells and nets to alter
step=$(awk '/^ROW / { for (i = 1; i < NF; i++) if ($i == "STEP") { print $(i + 1); exit } }' "$layout")
flop=$(first_spare SDFHx1 core_clk)
nand=$(first_spare NAND2x1)
nor=$(first_spare NOR2x1)
inverter=$(first_spare INVx1)
aoi=$(first_spare AOI22x1)
signal=$(signal_net)
gated=$(net_of ICG GCLK)
tie=$(net_of "$flop" D)
for value in step flop nand nor inverter aoi signal gated tie; do
    if [[ -z ${!value} ]]; then
        echo "FAIL spare cases: no $value found in $layout and $spares"
        exit 1
    fi
done
echo "spare cases on $layout: $flop, $nand, $nor, $inverter, $aoi; signal net $signal, gated clock $gated"

# Unaltered
expect clean 0 '^spares: pass' "$spares" "$layout"

# Place and master
mutate "$work/moved.def" -v move="$nand" -v step="$step"
expect moved 1 "^FAIL $nand: moved" "$spares" "$work/moved.def"
tidy "$work/moved.def"

mutate "$work/resized.def" -v resize="$nand" -v master=NAND2x2_ASAP7_75t_L
expect resized 1 "^FAIL $nand: resized" "$spares" "$work/resized.def"
tidy "$work/resized.def"

mutate "$work/removed.def" -v remove="$aoi" -v drop="$aoi" -v drop_pin='*'
expect removed 1 "^FAIL $aoi: missing" "$spares" "$work/removed.def"
tidy "$work/removed.def"

# Logic connections
mutate "$work/output.def" -v drop="$nor" -v drop_pin=Y -v add_net="$signal" -v add="$nor" -v add_pin=Y
expect output 1 "^FAIL $nor: output Y drives net" "$spares" "$work/output.def"
tidy "$work/output.def"

mutate "$work/input.def" -v drop="$inverter" -v drop_pin=A -v add_net="$signal" -v add="$inverter" -v add_pin=A
expect input 1 "^FAIL $inverter: input A on net .*, not on the tie" "$spares" "$work/input.def"
tidy "$work/input.def"

# Flop clock and scan
mutate "$work/gated.def" -v drop="$flop" -v drop_pin=CLK -v add_net="$gated" -v add="$flop" -v add_pin=CLK
expect gated 1 "^FAIL $flop: clock pin CLK behind clock gate" "$spares" "$work/gated.def"
tidy "$work/gated.def"

awk -v flop="$flop" '$2 == flop { $7 = "host_clk" } { print }' "$spares" > "$work/wrong_clock.txt"
expect wrong-clock 1 "^FAIL $flop: clock pin CLK on port core_clk, listed host_clk" "$work/wrong_clock.txt" "$layout"

mutate "$work/scan.def" -v drop="$flop" -v drop_pin=SI -v add_net="$tie" -v add="$flop" -v add_pin=SI
expect scan 1 "^FAIL $flop: scan input SI from .*, not from a scan chain" "$spares" "$work/scan.def"
tidy "$work/scan.def"

# Spares in use
# The NOR2 drives the NAND2 on a new net. Listed as used, both pass, and a
# wrong net in the used list fails.
mutate "$work/used.def" -v new_net="spare_change_net ( $nor Y ) ( $nand A )" -v drop="$nand" -v drop_pin=A
printf '%s\n' "$nor" "$nand A spare_change_net" > "$work/used.txt"
printf '%s\n' "$nor" "$nand A $signal" > "$work/used_wrong.txt"
expect used-unlisted 1 "^FAIL $nand: input A on net spare_change_net" "$spares" "$work/used.def"
expect used-wrong 1 "^FAIL $nand: used pin A on net spare_change_net, used list gives" \
    "$spares" "$work/used.def" --used "$work/used_wrong.txt"
expect used 0 '^spares: pass' "$spares" "$work/used.def" --used "$work/used.txt"
tidy "$work/used.def"

# Layout cut short
head -c $(( $(stat -c %s "$layout") / 2 )) "$layout" > "$work/short.def"
expect short 1 '^FAIL no END DESIGN' "$spares" "$work/short.def"
tidy "$work/short.def"

if [[ -n $failed ]]; then
    echo "spare cases: failed:$failed"
    exit 1
fi
echo "spare cases: every case gave its expected result"
