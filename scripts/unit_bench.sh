#!/usr/bin/env bash
# ============================================================================
# unit_bench.sh  Icarus unit testbench of the status registers
# ============================================================================
# usage: scripts/unit_bench.sh [--patch PATCH]   (a patch is applied to a copy of rtl/)
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "unit_bench: $*"
    exit 1
}

patch_file=
if [[ ${1:-} == --patch ]]; then
    (($# == 2)) || fail "usage: scripts/unit_bench.sh [--patch PATCH]"
    patch_file=$2
    [[ -f $patch_file ]] || fail "no patch $patch_file"
elif (($# > 0)); then
    fail "usage: scripts/unit_bench.sh [--patch PATCH]"
fi

tools=(iverilog vvp timeout)
[[ -z $patch_file ]] || tools+=(patch)
for tool in "${tools[@]}"; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# Copy of the RTL
work=build/units/vre_status${patch_file:+_patched}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

if [[ -n $patch_file ]]; then
    patch -s -d "$work" -p1 < "$patch_file" || fail "$patch_file does not apply to rtl/"
fi

# Build
iverilog -g2012 -o "$work/sim.vvp" -s vre_status_tb \
    tb/four_state/icg_cell.v "$work/rtl/vre_clock_gate.sv" "$work/rtl/vre_status.sv" \
    tb/units/vre_status_tb.sv > "$work/compile.log" 2>&1 \
    || { cat "$work/compile.log"; fail "compile failed"; }

# Run
status=0
timeout 60 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
((status == 0)) || fail "vvp ended with status $status"
! grep -q "FAIL" "$work/sim.log" || fail "mismatches in $work/sim.log"
tail -n 3 "$work/sim.log" | grep -qx "STATUS UNIT PASS" || fail "no pass line in $work/sim.log"
