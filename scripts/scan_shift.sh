#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation through every chain
# ============================================================================
# usage: scripts/scan_shift.sh [--block-chains REPORT COPIES] CHAIN_REPORT NETLIST [BLOCK_NETLIST...]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL $*"
    exit 1
}

usage="usage: scripts/scan_shift.sh [--block-chains REPORT COPIES] CHAIN_REPORT NETLIST [BLOCK_NETLIST...]"
block_report=
block_copies=0
if [[ ${1:-} == --block-chains ]]; then
    (($# >= 3)) || fail "$usage"
    block_report=$2
    block_copies=$3
    [[ $block_copies =~ ^[1-9][0-9]*$ ]] || fail "block copies must be a positive number, not $block_copies"
    shift 3
fi
(($# >= 2)) || fail "$usage"
report=$1
shift
netlists=("$@")

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -f $report ]] || fail "no chain report $report"
[[ -z $block_report || -f $block_report ]] || fail "no chain report $block_report"
for netlist in "${netlists[@]}"; do
    [[ -f $netlist ]] || fail "no netlist $netlist"
done

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# One line a chain: its number, the length in its header and the flops listed.
read_chains() {
    awk '
        /^chain [0-9]+ [0-9]+ flops$/ { if (chain != "") print chain, header, count; chain = $2; header = $3; count = 0; next }
        /^  [^ ]+$/ && chain != ""    { count++; next }
        NF                            { print "unparsed line: " $0; exit 1 }
        END                           { if (chain != "") print chain, header, count }
    ' "$1"
}

lengths=()
place_chains() {
    local path=$1 offset=$2 listing chain header count bit
    listing=$(read_chains "$path") || fail "chain report $path: ${listing##*$'\n'}"
    [[ -n $listing ]] || fail "no chains in $path"
    while read -r chain header count; do
        ((header == count)) || fail "$path: chain $chain header says $header flops, report lists $count"
        bit=$((offset + chain))
        [[ -z ${lengths[bit]:-} ]] || fail "$path: chain $chain lands on scan bit $bit a second time"
        lengths[bit]=$header
    done <<< "$listing"
}

# Copy k of a block takes the scan bits from k times the block's chain count
# upward, in the block's own chain order.
if [[ -n $block_report ]]; then
    listing=$(read_chains "$block_report") || fail "chain report $block_report: ${listing##*$'\n'}"
    block_chains=$(grep -c . <<< "$listing") || fail "no chains in $block_report"
    for ((copy = 0; copy < block_copies; copy++)); do
        place_chains "$block_report" $((copy * block_chains))
    done
fi
place_chains "$report" 0

top=$(awk '$1 == "module" { name = $2 } END { sub(/\(.*/, "", name); print name }' "${netlists[0]}")
[[ -n $top ]] || fail "no module in ${netlists[0]}"
width=$(awk -v top="$top" '
    $1 == "module" { inside = ($2 ~ "^" top "( |\\(|$)") }
    inside && $1 == "input" && $NF == "scan_in;" { gsub(/[^0-9:]/, "", $2); split($2, range, ":"); print range[1] - range[2] + 1 }
' "${netlists[0]}")
[[ -n $width ]] || fail "$top has no scan_in bus"
((width == ${#lengths[@]})) || fail "$top has $width scan inputs, the reports give ${#lengths[@]} chains"
for ((bit = 0; bit < width; bit++)); do
    [[ -n ${lengths[bit]:-} ]] || fail "no chain for scan bit $bit of $top"
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

work=${SCAN_SHIFT_WORK:-build/checks/scan_shift_$top}
rm -rf "$work"
mkdir -p "$work"

# The kit ships RVT models only, so the LVT and SLVT ones are renamed copies.
# The delayed inputs of the timing checks are tied to the pins, because no
# specify block is simulated, and the blocks themselves are dropped. Flop
# outputs get a 10 ps delay because the clock tree is zero-delay, and a flop
# on a shallower branch would otherwise change its successor's SI ahead of
# that successor's clock edge.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat "$models"/asap7sc7p5t_*_RVT_*.v \
    | sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
          -e '/^[[:space:]]*wire delayed_/ s/delayed_\([A-Za-z0-9]*\)\([,;]\)/delayed_\1 = \1\2/g' \
          -e 's/^\([[:space:]]*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
    > "$work/cells_rvt.v"
awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$work/cells_rvt.v" \
    > "$work/modules_rvt.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/modules_rvt.v" > "$work/cells_lvt.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$work/modules_rvt.v" > "$work/cells_slvt.v"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

defines=(-DSCAN_TOP="$top" -DSCAN_CHAINS="$width")
if grep -q '^ *input clk_apb;' "${netlists[0]}"; then
    defines+=(-DSCAN_APB_CLOCK)
fi

iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb "${defines[@]}" \
    "$work/cells_rvt.v" "$work/cells_lvt.v" "$work/cells_slvt.v" \
    "${netlists[@]}" tb/scan_shift/scan_shift_tb.sv \
    > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compile failed"; }

plusargs=()
for ((bit = 0; bit < width; bit++)); do
    plusargs+=("+length$bit=${lengths[bit]}")
done

status=0
timeout "${SCAN_SHIFT_TIMEOUT:-1200}" vvp -n "$work/sim.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
((status == 0)) || fail "simulation ended with status $status"
grep -qx "SCAN SHIFT PASS" "$work/sim.log" || fail "scan shift through $top"
