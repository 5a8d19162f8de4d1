#!/usr/bin/env bash
# ============================================================================
# unit_bench.sh  Icarus unit testbench of the status registers
# ============================================================================
# usage: scripts/unit_bench.sh [--source DIR] [--patch PATCH]
#   --source DIR   rtl/ and tb/units/ are taken from DIR (for example build/eco/source)
#   --patch PATCH  a patch is applied to the copy of the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/unit_bench.sh [--source DIR] [--patch PATCH]"

fail() {
    echo "unit_bench: $*"
    exit 1
}

source_dir=
patch_file=
while (($# > 0)); do
    case $1 in
        --source)
            (($# >= 2)) && [[ -z $source_dir ]] || fail "$usage"
            source_dir=${2%/}
            [[ -d $source_dir/rtl && -d $source_dir/tb/units ]] || fail "no rtl/ and tb/units/ in $source_dir"
            shift 2
            ;;
        --patch)
            (($# >= 2)) && [[ -z $patch_file ]] || fail "$usage"
            patch_file=$2
            [[ -f $patch_file ]] || fail "no patch $patch_file"
            shift 2
            ;;
        *)
            fail "$usage"
            ;;
    esac
done

tools=(iverilog vvp timeout)
[[ -z $patch_file ]] || tools+=(patch)
for tool in "${tools[@]}"; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# Copy of the RTL
rtl_dir=${source_dir:+$source_dir/}rtl
units_dir=${source_dir:+$source_dir/}tb/units
work=build/units/vre_status${source_dir:+_source}${patch_file:+_patched}
rm -rf "$work"
mkdir -p "$work"
cp -r "$rtl_dir" "$work/rtl"

if [[ -n $patch_file ]]; then
    patch -s -d "$work" -p1 < "$patch_file" || fail "$patch_file does not apply to $rtl_dir"
fi

# Build
iverilog -g2012 -o "$work/sim.vvp" -s vre_status_tb \
    tb/four_state/icg_cell.v "$work/rtl/vre_clock_gate.sv" "$work/rtl/vre_status.sv" \
    "$units_dir/vre_status_tb.sv" > "$work/compile.log" 2>&1 \
    || { cat "$work/compile.log"; fail "compile failed"; }

# Run
status=0
timeout 60 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
((status == 0)) || fail "vvp ended with status $status"
! grep -q "FAIL" "$work/sim.log" || fail "mismatches in $work/sim.log"
tail -n 3 "$work/sim.log" | grep -qx "STATUS UNIT PASS" || fail "no pass line in $work/sim.log"
