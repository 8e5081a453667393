#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels from a clean checkout to sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
mkdir -p "$out"
jobs=${SIGNOFF_JOBS:-8}
# Extra flags of both sign-off runs, for example --record to renew
# runs/signoff.csv from this run's figures.
flags=${SIGNOFF_FLAGS:-}

# Each step's verdict line also goes to a list, since the slice's sign-off
# runs beside the engine's flow in a process of its own.
steps=$out/steps.txt
: > "$steps"

step() {
    local name=$1
    shift
    local start=$SECONDS
    local line
    if "$@" > "$out/$name.log" 2>&1; then
        line="PASS  $name  $((SECONDS - start)) s"
        echo "$line" | tee -a "$steps"
    else
        line="FAIL  $name  $((SECONDS - start)) s  (log: $out/$name.log)"
        echo "$line" | tee -a "$steps"
        tail -n 5 "$out/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes here only with SIGNOFF PASS; OPEN is listed as open.
verdict() {
    local log=$1
    shift
    # shellcheck disable=SC2086
    signoff run "$@" $flags > "$log" 2>&1
    cat "$log"
    tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
}

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
# A level that does not build stops the run, since nothing after it can be judged.
step slice-flow make slice-final NUM_CORES="$jobs" || true
if [ ! -f build/flow/acl_slice/results/asap7/acl_slice/base/6_final.gds ]; then
    echo "signoff: the slice did not reach GDS"
    exit 1
fi
step slice-views make slice-views NUM_CORES="$jobs"

# The slice's sign-off and checks run beside the engine's flow, which reads
# only the slice's views, and end before the engine's sign-off.
slice_checks() {
    step slice-signoff verdict "$out/slice-signoff.verdict" signoff/acl_slice.toml -j "$signoff_jobs"
    step slice-checks make checks-slice ODB=build/flow/acl_slice/results/asap7/acl_slice/base/6_final.odb STAGE=route
    step slice-scan-flush make scan-flush-slice NETLIST=build/signoff/acl_slice/layout/final.v
    step scan-flush-rejects make scan-flush-negative NETLIST=build/signoff/acl_slice/layout/final.v
    step slice-ir-map make ir-map-slice
    step slice-ir-hotspots make ir-hotspots-slice
    step ir-hotspots-rejects make ir-hotspots-negative
}
signoff_jobs=$(( jobs * 3 / 4 > 0 ? jobs * 3 / 4 : 1 ))
slice_checks &
slice_pid=$!

# ----------------------------------------------------------------------------
# Engine top
# ----------------------------------------------------------------------------
step engine-flow make engine-final NUM_CORES="$jobs" || true
if [ ! -f build/flow/acl_engine/results/asap7/acl_engine/base/6_final.gds ]; then
    echo "signoff: the engine did not reach GDS"
    exit 1
fi
wait "$slice_pid"
step engine-bumps make engine-bumps
step engine-signoff verdict "$out/engine-signoff.verdict" signoff/acl_engine.toml -j "$jobs"
step engine-checks make checks-engine ODB=build/flow/acl_engine/results/asap7/acl_engine/base/6_final.odb
step layout-checks-reject make checks-negative
step engine-scan-flush make scan-flush-engine NETLIST=build/signoff/acl_engine/layout/final.v \
    SLICE_NETLIST=build/signoff/acl_slice/layout/final.v
step engine-ir-map make ir-map-engine
step engine-ir-hotspots make ir-hotspots-engine

# ----------------------------------------------------------------------------
# Across the levels
# ----------------------------------------------------------------------------
step flat-timing make flat-timing
step reset-fourstate make reset-fourstate

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
step handoff make handoff
step handoff-readback make handoff-readback
step handoff-rejects make handoff-readback-negative

passed=$(grep -c '^PASS' "$steps")
failed=$(grep -c '^FAIL' "$steps")
failures=$(grep '^FAIL' "$steps" | awk '{print $2}' | tr '\n' ' ')
echo "signoff: $passed passed, $failed failed${failures:+ ($failures)}"
[ "$failed" -eq 0 ]
