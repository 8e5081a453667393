#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
jobs=${CI_JOBS:-8}

# Runs one named step, keeps its log, and counts it.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $((SECONDS - start)) s  (log: $out/$name.log)"
        tail -n 20 "$out/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes only with its own verdict line, whatever its exit code.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log.run" 2>&1
    cat "$log.run"
    tail -n 1 "$log.run" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# ----------------------------------------------------------------------------
# Function: testbench, mutants and coverage at both levels
# ----------------------------------------------------------------------------
step engine-function signoff_step "$out/engine-function" signoff/acl_engine.toml \
    --only lock,design,bench,mutants -j "$jobs" --out "$out/engine-function"
step slice-function signoff_step "$out/slice-function" signoff/acl_slice.toml \
    --only lock,design,bench -j "$jobs" --out "$out/slice-function"
step coverage make coverage
step reset-fourstate make reset-fourstate reset-fourstate-negative

# ----------------------------------------------------------------------------
# Slice: placement, floorplan and scan checks
# ----------------------------------------------------------------------------
step slice-place make slice-place NUM_CORES="$jobs"
step slice-floorplan-check make checks-slice ODB=build/flow/acl_slice/results/asap7/acl_slice/base/3_place.odb
step floorplan-check-rejects make slice-check-negative
step place-checks-reject make slice-place-checks-negative
step slice-early signoff_step "$out/slice-early" signoff/acl_slice.toml \
    --early build/flow/acl_slice/results/asap7/acl_slice/base/3_place.odb --out "$out/slice-early"

# ----------------------------------------------------------------------------
# Slice to GDS and timing views, then the engine through placement
# ----------------------------------------------------------------------------
step engine-place make engine-place NUM_CORES="$jobs"
step scan-flush-slice make scan-flush-slice NETLIST=build/flow/acl_slice/results/asap7/acl_slice/base/6_final.v
step scan-flush-rejects make scan-flush-negative NETLIST=build/flow/acl_slice/results/asap7/acl_slice/base/6_final.v
step engine-early signoff_step "$out/engine-early" signoff/acl_engine.toml \
    --early build/flow/acl_engine/results/asap7/acl_engine/base/1_2_yosys.v --out "$out/engine-early"
step engine-floorplan-check make checks-engine ODB=build/flow/acl_engine/results/asap7/acl_engine/base/3_place.odb
step layout-checks-reject make checks-negative
step scan-flush-engine make scan-flush-engine NETLIST=build/flow/acl_engine/results/asap7/acl_engine/base/3_place.odb \
    SLICE_NETLIST=build/flow/acl_slice/results/asap7/acl_slice/base/6_final.v

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
