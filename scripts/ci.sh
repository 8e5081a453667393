#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.verdict "$out"/*.finished

# Thread budget
# Most of the flow up to placement runs on one thread, so the flow lane gets
# a quarter of the threads and the simulations the rest.
jobs=${CI_JOBS:-14}
flow_jobs=$(( jobs / 4 > 0 ? jobs / 4 : 1 ))
sim_jobs=$(( jobs - flow_jobs > 0 ? jobs - flow_jobs : 1 ))

slice_results=build/flow/acl_slice/results/asap7/acl_slice/base
engine_netlist=build/ci/flow/acl_engine/results/asap7/acl_engine/base/1_2_yosys.v
slice_views=build/ci/flow/acl_slice/results/asap7/acl_slice/base

# Runs one named step, keeps its log and verdict, and reports in one write,
# since both lanes print to the same terminal.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local report
    echo running > "$out/$name.verdict"
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/$name.verdict"
        report="PASS  $name  $((SECONDS - start)) s"
    else
        echo fail > "$out/$name.verdict"
        report="FAIL  $name  $((SECONDS - start)) s  (log: $out/$name.log)"$'\n'
        report+=$(tail -n 20 "$out/$name.log" | sed 's/^/      /')
    fi
    printf '%s\n' "$report"
}

# A sign-off run passes only with its own verdict line, whatever its exit code.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log.run" 2>&1
    cat "$log.run"
    tail -n 1 "$log.run" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# Without the slice's views the engine's early run would skip every path
# through the slices and still pass, so the netlist must come from this run's
# views.
engine_early() {
    local corner view
    for corner in slow typical fast; do
        view=$slice_views/acl_slice_$corner.lib
        if [ ! -s "$view" ] || [ ! "$engine_netlist" -nt "$view" ]; then
            echo "no view $view, or no engine netlist synthesized on it"
            return 1
        fi
    done
    signoff_step "$out/engine-early" signoff/acl_engine.toml --early "$engine_netlist" \
        -D flow=build/ci/flow -j "$flow_jobs" --out "$out/engine-early"
}

echo "ci: $jobs threads, $sim_jobs for simulation and $flow_jobs for the flow"

# ----------------------------------------------------------------------------
# Function: testbench, mutants, coverage and reset at both levels and the ECO
# ----------------------------------------------------------------------------
function_lane() {
    step eco-source make eco-source
    step engine-function signoff_step "$out/engine-function" signoff/acl_engine.toml \
        --only lock,design,bench,mutants -j "$sim_jobs" --out "$out/engine-function"
    step slice-function signoff_step "$out/slice-function" signoff/acl_slice.toml \
        --only lock,design,bench,mutants -j "$sim_jobs" --out "$out/slice-function"
    step eco-function signoff_step "$out/eco-function" signoff/acl_engine_eco1.toml \
        --only lock,design,bench,mutants -j "$sim_jobs" --out "$out/eco-function"
    step coverage make -j 3 coverage coverage-engine_eco1 COVERAGE_JOBS=$(( sim_jobs / 3 > 0 ? sim_jobs / 3 : 1 ))
    step reset-fourstate make reset-fourstate reset-fourstate-negative reset-fourstate-eco1 reset-fourstate-eco1-negative
    touch "$out/function.finished"
}

# ----------------------------------------------------------------------------
# Flow: slice through placement, early sign-off of both levels
# ----------------------------------------------------------------------------
flow_lane() {
    step slice-place make slice-place NUM_CORES="$flow_jobs"
    step slice-floorplan-check make checks-slice ODB=$slice_results/3_place.odb
    step floorplan-check-rejects make slice-check-negative
    step place-checks-reject make slice-place-checks-negative NUM_CORES="$flow_jobs"
    step slice-early signoff_step "$out/slice-early" signoff/acl_slice.toml \
        --early $slice_results/3_place.odb -j "$flow_jobs" --out "$out/slice-early"

    step engine-synth make ci-engine-synth NUM_CORES="$flow_jobs"
    step engine-early engine_early
    touch "$out/flow.finished"
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait $function_pid $flow_pid

# A step that never reported counts as failed, and so does a lane that
# stopped early.
passed=$(grep -l '^pass$' "$out"/*.verdict 2>/dev/null | wc -l)
failed=$(grep -L '^pass$' "$out"/*.verdict 2>/dev/null | wc -l)
for lane in function flow; do
    if [ ! -f "$out/$lane.finished" ]; then
        echo "ci: the $lane lane stopped before its last step"
        failed=$((failed + 1))
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
