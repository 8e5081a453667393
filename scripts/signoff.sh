#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Release 1.1 and ECO 1 built and signed off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
mkdir -p "$out"
rm -rf "$out/done"
mkdir -p "$out/done"
# Extra flags of every sign-off run, for example --record to renew
# runs/signoff.csv from this run's figures.
flags=${SIGNOFF_FLAGS:-}

# Every step's verdict line goes to one list, since the lanes below run as
# processes of their own. A step also leaves a mark in done/, on which the
# steps of other lanes that read its results wait.
steps=$out/steps.txt
: > "$steps"

clock() {
    date -u +%H:%M:%S
}

step() {
    local name=$1
    shift
    local start
    local from
    local line
    local status
    start=$(date +%s)
    from=$(clock)
    "$@" > "$out/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        line="PASS  $name  $(( $(date +%s) - start )) s  $from to $(clock)"
        echo "$line" | tee -a "$steps"
        echo PASS > "$out/done/$name"
    else
        line="FAIL  $name  $(( $(date +%s) - start )) s  $from to $(clock)  (log: $out/$name.log)"
        echo "$line" | tee -a "$steps"
        tail -n 5 "$out/$name.log" | sed 's/^/      /'
        echo FAIL > "$out/done/$name"
    fi
    return $status
}

# A step whose input was never built fails without running.
# $1 reason, then the steps
skip() {
    local reason=$1
    shift
    local name
    for name in "$@"; do
        echo "FAIL  $name  0 s  (not run: $reason)" | tee -a "$steps"
        echo FAIL > "$out/done/$name"
    done
}

# Waits for steps of another lane, passed or failed.
await() {
    local name
    for name in "$@"; do
        while [ ! -f "$out/done/$name" ]; do
            sleep 10
        done
    done
}

started=$(date +%s)
echo "signoff: started $(date -u '+%Y-%m-%d %H:%M:%S') UTC"

finish() {
    wait
    local passed
    local failed
    local failures
    local seconds
    passed=$(grep -c '^PASS' "$steps")
    failed=$(grep -c '^FAIL' "$steps")
    failures=$(grep '^FAIL' "$steps" | awk '{print $2}' | paste -sd ' ')
    seconds=$(( $(date +%s) - started ))
    echo "signoff: $passed passed, $failed failed${failures:+ ($failures)}"
    echo "signoff: ended $(date -u '+%Y-%m-%d %H:%M:%S') UTC, $seconds s ($(( seconds / 3600 )) h $(( seconds % 3600 / 60 )) min)"
    [ "$failed" -eq 0 ]
    exit $?
}

# Steps that stand on each level's layout
slice_steps=(slice-views slice-signoff slice-checks slice-scan-flush scan-flush-rejects slice-ir-map slice-ir-hotspots
             ir-hotspots-rejects eco-synth engine-flow)
engine_steps=(eco-route eco-final)
eco_steps=(eco-bumps eco-checks layout-checks-reject eco-signoff eco-scan-flush eco-ir-map eco-ir-hotspots flat-timing
           handoff handoff-readback handoff-rejects)

# Thread counts are pinned, since detailed routing at another count gives
# another layout. The slice flow keeps the 8 threads of release 1.1's record.
# The engine flow and the ECO's routing take 14, since little else runs
# beside them. Release 1.1's own engine sign-off is not part of this run: it
# is make signoff-engine, on the same build.

# ----------------------------------------------------------------------------
# Patched sources and the reset simulations
# ----------------------------------------------------------------------------
# These read only the checkout and the patched copy, so they run first,
# beside the slice flow, on one thread.
sources() {
    step eco-source make eco-source
    step reset-fourstate make reset-fourstate
    step reset-fourstate-rejects make reset-fourstate-negative
    step reset-fourstate-eco1 make reset-fourstate-eco1
    step reset-fourstate-eco1-rejects make reset-fourstate-eco1-negative
}
sources &

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
# A level that does not build stops what depends on it, and the slice's is
# everything.
slice_results=build/flow/acl_slice/results/asap7/acl_slice/base
step slice-flow make slice-final NUM_CORES=8
if [ ! -f $slice_results/6_final.gds ]; then
    echo "signoff: the slice did not reach GDS"
    skip "the slice did not reach GDS" "${slice_steps[@]}" "${engine_steps[@]}" "${eco_steps[@]}"
    finish
fi

# The slice's sign-off and checks read only its routed layout. They run on
# one thread beside the engine flow (14) and the ECO's synthesis (1).
slice_checks() {
    step slice-checks make checks-slice ODB=$slice_results/6_final.odb STAGE=route
    step slice-signoff make signoff-slice SIGNOFF_JOBS=1 SIGNOFF_FLAGS="$flags"
    step slice-scan-flush make scan-flush-slice NETLIST=build/signoff/acl_slice/layout/final.v
    step scan-flush-rejects make scan-flush-negative NETLIST=build/signoff/acl_slice/layout/final.v
    step slice-ir-map make ir-map-slice
    step slice-ir-hotspots make ir-hotspots-slice
    step ir-hotspots-rejects make ir-hotspots-negative
    wait
}
step slice-views make slice-views NUM_CORES=8
slice_checks &

eco_synth() {
    await eco-source
    step eco-synth make eco-synth NUM_CORES=1
}
eco_synth &

# ----------------------------------------------------------------------------
# Engine top, release 1.1
# ----------------------------------------------------------------------------
engine_results=build/flow/acl_engine/results/asap7/acl_engine/base
step engine-flow make engine-final NUM_CORES=14
if [ ! -f $engine_results/6_final.gds ]; then
    echo "signoff: the engine did not reach GDS"
    skip "the engine did not reach GDS" "${engine_steps[@]}" "${eco_steps[@]}"
    finish
fi

# ----------------------------------------------------------------------------
# ECO 1 on the routed engine
# ----------------------------------------------------------------------------
# The checks of release 1.1's engine run on the ECO's results and sign-off.
eco_results=build/flow/acl_engine/results/asap7/acl_engine/eco1
eco_signoff=build/signoff/acl_engine_eco1
eco_engine=("ENGINE_FINAL=$PWD/$eco_results" "ENGINE_SIGNOFF=$eco_signoff")

# The layout checks need only the ECO's layout and run beside its sign-off.
eco_layout_checks() {
    step eco-bumps make engine-bumps "${eco_engine[@]}"
    step eco-checks make checks-engine "${eco_engine[@]}" ODB=$eco_results/6_final.odb
    step layout-checks-reject make checks-negative "${eco_engine[@]}"
}

eco_run_checks() {
    step eco-scan-flush make scan-flush-engine "${eco_engine[@]}" NETLIST=$eco_signoff/layout/final.v \
        SLICE_NETLIST=build/signoff/acl_slice/layout/final.v
    step eco-ir-map make ir-map-engine "${eco_engine[@]}"
    step eco-ir-hotspots make ir-hotspots-engine "${eco_engine[@]}"
}

eco_handoff() {
    step handoff make handoff "${eco_engine[@]}"
    step handoff-readback make handoff-readback "${eco_engine[@]}"
    step handoff-rejects make handoff-readback-negative "${eco_engine[@]}"
}

eco_lane() {
    await eco-synth
    if step eco-route make eco-route NUM_CORES=14; then
        step eco-final make eco-final NUM_CORES=14
    else
        skip "the ECO did not route" eco-final
    fi
    if [ ! -f $eco_results/6_final.gds ]; then
        echo "signoff: the ECO'd engine did not reach GDS"
        skip "the ECO'd engine did not reach GDS" "${eco_steps[@]}"
        return
    fi
    eco_layout_checks &

    await slice-signoff
    step eco-signoff make signoff-eco SIGNOFF_JOBS=12 SIGNOFF_FLAGS="$flags"

    # Checks on the ECO's sign-off run, which also read the slice's. The three
    # groups write apart and run side by side on five threads.
    eco_run_checks &
    step flat-timing make flat-timing "${eco_engine[@]}" &
    eco_handoff &
    wait
}

eco_lane &

finish
