#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh  Continuous integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci

TILE_BASE=build/vre_tile/results/asap7/vre_tile/base
TOP_BASE=build/vre_top/results/asap7/vre_top/base
ECO_BASE=build/vre_top/results/asap7/vre_top/eco
G_TILE_BASE=build/vre_tile_g1200/results/asap7/vre_tile/base
G_TOP_BASE=build/vre_top_g1200/results/asap7/vre_top/base
APB_BASE=build/vre_top_apb/results/asap7/vre_top/base

# signoff takes every core of the machine unless given -j. The layout lane's
# flow holds 8 threads (NUM_CORES), so the two function lanes get 6 between
# them, within the machine's 15.
MUTANT_CORES=4
BENCH_CORES=2

ci_start=$EPOCHSECONDS

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Each lane runs in a subshell of its own, so a step writes its verdict to
# the lane's result file rather than to a counter. With listing set, a step
# only prints its name.
listing=0

step() {
    local name=$1
    shift
    if ((listing)); then
        echo "$name"
        return 0
    fi
    echo "=== $name"
    local began=$EPOCHSECONDS
    local verdict=pass
    ("$@") || verdict=FAIL
    echo "=== $name: $verdict ($((EPOCHSECONDS - began)) s, started at $((began - ci_start)) s)"
    echo "$verdict $name" >> "$LOG_DIR/$lane.result"
}

# A check of our own must fail on its bad input.
must_fail() {
    if "$@"; then
        echo "expected a failure from: $*"
        return 1
    fi
    return 0
}

# The same, and the failure must be the one named, so that a bad input that
# no longer applies cannot pass as a caught fault.
must_fail_with() {
    local pattern=$1
    shift
    local output
    if output=$("$@" 2>&1); then
        echo "$output"
        echo "expected a failure from: $*"
        return 1
    fi
    echo "$output" | tail -n 5
    grep -q "$pattern" <<<"$output" || { echo "the failure does not show '$pattern'"; return 1; }
}

# The via count of scripts/check_tile_vias.py on tests/cases/tile_vias_case.py
tile_vias_case() {
    local kind=$1
    local tech_lef="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef"
    mkdir -p build/ci/tile_vias
    openroad -python -exit tests/cases/tile_vias_case.py "$tech_lef" build/ci/tile_vias/$kind.odb $kind \
        > build/ci/tile_vias/$kind.log 2>&1 || { cat build/ci/tile_vias/$kind.log; return 2; }
    openroad -python -exit scripts/check_tile_vias.py --odb build/ci/tile_vias/$kind.odb \
        --master vre_tile_case --tiles 2
}

# The path table of the run records: the worst path of the written report
# comes first, and a report cut inside a path prints no table.
worst_paths_order() {
    python3 scripts/worst_paths.py tests/cases/worst_paths_three.rpt --count 3 | sed -n 4p | grep -q '^+234.0 *reg_c *reg_d'
}

# The bench with release 2.2's test on release 2.1's slave, which the test
# must fail: the dropped read's acknowledge completes the next write.
apb_drop_unmended() {
    local work=build/ci/apb_drop_unmended
    local rtl
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("pg/design_g1200.json"))["files"]))')
    mkdir -p $work
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module vre_tb -Mdir $work/obj -o vre_tb tb/four_state/icg_cell.v $rtl \
        build/apb/source/tb/vre_tb_pkg.sv build/apb/source/tb/vre_tb.sv > $work/build.log 2>&1 \
        || { tail -20 $work/build.log; return 2; }
    $work/obj/vre_tb +test=apb_reset +period_ns=0.833 +seed=1 > $work/run.log 2>&1
    grep "BENCH" $work/run.log | head -20
    grep -q "^BENCH PASS$" $work/run.log
}

# ----------------------------------------------------------------------------
# Start: limits, model and patched copies
# ----------------------------------------------------------------------------

# Both copies are made before the lanes start, since the benches read them
# while the layout lane's makes check their stamps.
start() {
    step lock             signoff lock
    step model            python3 -m pytest -q model
    step eco_source       make eco-source
    step g1200_source     make g1200-source
    step stream_source    make stream-source
    step apb_source       make apb-source
}

# ----------------------------------------------------------------------------
# Layout lane
# ----------------------------------------------------------------------------

# Every make on a flow work folder runs here, one at a time: the content
# stamps and ORFS stages of a folder collide under two makes. Each early run
# reads the database of the step before it, and keeps signoff's own core
# count, since no flow stage runs beside it.
layout() {
    # Tile through global placement
    step tile_gpl         make tile-gpl
    step tile_floorplan   make tile-check-gpl
    step tile_bad_layer   must_fail openroad -python -exit scripts/check_floorplan.py --odb $TILE_BASE/3_3_place_gp.odb \
                              --settings tests/cases/floorplan_bad_layer.mk --limits signoff/vre_tile.limits.toml
    step tile_early       signoff run signoff/vre_tile.toml --early $TILE_BASE/3_3_place_gp.odb

    # Top synthesis on the tile's placed views
    step top_synth        make top-synth
    step top_early        signoff run signoff/vre_top.toml --early $TOP_BASE/1_2_yosys.v
    step eco_synth        make eco-synth
    step eco_early        signoff run signoff/vre_top_eco.toml --early $ECO_BASE/1_2_yosys.v

    # Grade tile through global placement
    step g1200_tile_gpl       make g1200-tile-gpl
    step g1200_tile_floorplan make g1200-tile-check-gpl
    step g1200_tile_start     make g1200-tile-start-area
    step g1200_start_bad      must_fail_with "FAIL starting utilization" scripts/check_start_area.py tile \
                                  --stat build/vre_tile_g1200/reports/asap7/vre_tile/base/synth_stat.txt \
                                  --lef "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
                                  --outline g1200/start/vre_tile.mk --settings tests/cases/start_area_smaller.mk
    step g1200_tile_early     signoff run signoff/vre_tile_g1200.toml --early $G_TILE_BASE/3_3_place_gp.odb

    # Grade top synthesis on the grade tile's views
    step g1200_top_synth      make g1200-top-synth
    step g1200_top_start      make g1200-top-start-area
    step g1200_top_early      signoff run signoff/vre_top_g1200.toml --early $G_TOP_BASE/1_2_yosys.v

    # Release 2.2's top synthesis, with the mended slave
    step apb_synth            make apb-synth
    step apb_early            signoff run signoff/vre_top_g1200_apb.toml --early $APB_BASE/1_2_yosys.v
}

# ----------------------------------------------------------------------------
# Mutant lane
# ----------------------------------------------------------------------------

mutants() {
    step top_function     signoff run signoff/vre_top.toml  --only lock,design,bench,coverage,mutants \
                              -j $MUTANT_CORES --out build/signoff/ci_top_function

    # Release 2.1 at 889 ps, on the copy with the stream window
    step pg1125_tile_function signoff run signoff/vre_tile_g1125_pg.toml --only lock,design,bench \
                                  -j $MUTANT_CORES --out build/signoff/ci_pg1125_tile_function
    step pg1125_top_function  signoff run signoff/vre_top_g1125_pg.toml --only lock,design,bench \
                                  -j $MUTANT_CORES --out build/signoff/ci_pg1125_top_function
    step pg1125_window        python3 scripts/stream_window.py \
                                  build/signoff/ci_pg1125_top_function/bench/run.test=workload.log --period-ns 0.889

    # Release 2.2 at 889 ps
    step apb1125_top_function signoff run signoff/vre_top_g1125_apb.toml --only lock,design,bench \
                                  -j $MUTANT_CORES --out build/signoff/ci_apb1125_top_function
}

# ----------------------------------------------------------------------------
# Bench lane
# ----------------------------------------------------------------------------

benches() {
    # Tile function and unit bench
    step tile_function    signoff run signoff/vre_tile.toml --only lock,design,bench \
                              -j $BENCH_CORES --out build/signoff/ci_tile_function
    step unit_bench       make unit-bench

    # Release 1.1 bench and unit bench
    step eco_function     signoff run signoff/vre_top_eco.toml --only lock,design,bench \
                              -j $BENCH_CORES --out build/signoff/ci_eco_function
    step eco_unit_bench   scripts/unit_bench.sh --source build/eco/source

    # Own checks on their bad inputs
    step slvt_bad         must_fail python3 scripts/check_slvt_share.py tests/cases/slvt_over_limit.v
    step gated_bad        must_fail python3 scripts/check_gated_share.py tests/cases/gated_share_low.v
    step slvt_copies_bad  must_fail python3 scripts/check_slvt_share.py tests/cases/slvt_copies_top.v \
                              tests/cases/slvt_copies_block.v
    step slvt_unreadable  must_fail python3 scripts/check_slvt_share.py tests/cases/slvt_unreadable.odb
    step views_fast_slow  must_fail python3 scripts/check_handoff.py --slow tests/cases/handoff_slow_view.lib \
                              --fast tests/cases/handoff_fast_as_slow.lib
    step unit_bench_bad   must_fail_with "STATUS UNIT FAIL" scripts/unit_bench.sh --patch tests/cases/status_counter_wraps.patch
    step worst_paths      worst_paths_order
    step worst_paths_cut  must_fail_with "ends inside a path" python3 scripts/worst_paths.py tests/cases/worst_paths_cut.rpt

    # Grade function
    step g1200_tile_function  signoff run signoff/vre_tile_g1200.toml --only lock,design,bench \
                                  -j $BENCH_CORES --out build/signoff/ci_g1200_tile_function
    step g1200_top_function   signoff run signoff/vre_top_g1200.toml --only lock,design,bench \
                                  -j $BENCH_CORES --out build/signoff/ci_g1200_top_function
    step g1200_mean_bad       must_fail_with "FAIL mean arrival" python3 scripts/flat_timing.py judge clock \
                                  tests/cases/clock_mean_late.rpt --mean-reference slow=438.8,fast=269.9

    # Release 2.1 at 833 ps, on the copy with the stream window
    step pg1200_tile_function signoff run signoff/vre_tile_g1200_pg.toml --only lock,design,bench \
                                  -j $BENCH_CORES --out build/signoff/ci_pg1200_tile_function
    step pg1200_top_function  signoff run signoff/vre_top_g1200_pg.toml --only lock,design,bench \
                                  -j $BENCH_CORES --out build/signoff/ci_pg1200_top_function
    step pg1200_window        python3 scripts/stream_window.py \
                                  build/signoff/ci_pg1200_top_function/bench/run.test=workload.log --period-ns 0.833
    step window_no_end        must_fail_with "no FIGURE stream_to_ns" python3 scripts/stream_window.py \
                                  tests/cases/stream_window_no_end.log --period-ns 0.833

    # The via count on a small top of two blocks, with and without the vias
    # of one strap
    step tile_vias_good       tile_vias_case good
    step tile_vias_bad        must_fail_with "has no M5 to M6 via" tile_vias_case missing
    step rerouted_clock_bad   must_fail_with "clock nets have new routes" python3 scripts/check_rerouted.py \
                                  tests/cases/rerouted_start.def tests/cases/rerouted_clock.def

    # Release 2.2 at 833 ps, and its test on release 2.1's slave
    step apb1200_top_function signoff run signoff/vre_top_g1200_apb.toml --only lock,design,bench \
                                  -j $BENCH_CORES --out build/signoff/ci_apb1200_top_function
    step apb_drop_unmended    must_fail_with "completed before the reset ended" apb_drop_unmended
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

LANES=(start layout mutants benches)

run_lane() {
    local lane=$1
    : > "$LOG_DIR/$lane.result"
    "$lane" > "$LOG_DIR/$lane.log" 2>&1
}

print_lane() {
    echo "### $1 lane, ended at $((EPOCHSECONDS - ci_start)) s"
    cat "$LOG_DIR/$1.log"
}

rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

run_lane start
print_lane start

declare -A lane_of
for lane in "${LANES[@]:1}"; do
    run_lane "$lane" &
    lane_of[$!]=$lane
done

# Each lane's log is printed whole as the lane ends.
while ((${#lane_of[@]} > 0)); do
    ended=
    wait -n -p ended "${!lane_of[@]}"
    if [[ -z $ended ]]; then
        wait
        for lane in "${lane_of[@]}"; do
            print_lane "$lane"
        done
        break
    fi
    print_lane "${lane_of[$ended]}"
    unset "lane_of[$ended]"
done

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

# The steps are counted from the lanes' own lists, so that a step whose lane
# died before it could run counts as failed.
passed=0
failed=0
failures=()
echo
for lane in "${LANES[@]}"; do
    while read -r name; do
        verdict=$(awk -v name="$name" '$2 == name { print $1 }' "$LOG_DIR/$lane.result" 2>/dev/null)
        if [[ $verdict == pass ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
            [[ -n $verdict ]] || echo "=== $name: FAIL (the $lane lane gave no verdict)"
        fi
    done < <(listing=1; "$lane")
done

echo "wall time $((EPOCHSECONDS - ci_start)) s"
if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
