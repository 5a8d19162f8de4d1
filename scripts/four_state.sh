#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Icarus check that control outputs leave X after reset
# ============================================================================
# usage: scripts/four_state.sh [PATCH | --source DIR]
#   PATCH is applied to a copy of rtl/; DIR holds a patched copy's rtl/
set -euo pipefail
cd "$(dirname "$0")/.."

command -v iverilog >/dev/null || { echo "four_state: iverilog is not on PATH"; exit 1; }

source_rtl=rtl
work=build/four_state${1:+_patched}
if [[ ${1:-} == --source ]]; then
    (($# == 2)) || { echo "four_state: --source needs a folder"; exit 1; }
    [[ -d $2/rtl ]] || { echo "four_state: no rtl/ in $2"; exit 1; }
    source_rtl=$2/rtl
    work=build/four_state_$(basename "$(dirname "$2")")
    shift 2
fi

rm -rf "$work"
mkdir -p "$work"
cp -r "$source_rtl" "$work/rtl"

if (($# > 0)); then
    patch -s -d "$work" -p1 < "$1"
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=()
for file in $files; do
    sources+=("$work/$file")
done

iverilog -g2012 -o "$work/sim.vvp" -s vre_four_state_tb \
    tb/four_state/icg_cell.v "${sources[@]}" tb/four_state/vre_four_state_tb.sv \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "four_state: compile failed"; exit 1; }

timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"
tail -n 3 "$work/sim.log" | grep -q "^FOUR-STATE PASS$"
