#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, function through global placement
# ============================================================================

set -u
cd "$(dirname "$0")/.."

out=build/ci
steps="function flow early floorplan scan xcheck slvt checks bench-rules xcheck-case"
mkdir -p "$out"

# A status left by an earlier run must not stand for a step that never ran
for name in $steps; do
    rm -f "$out/$name.status" "$out/$name.log"
done

# A step leaves its log, then its exit status and seconds in NAME.status
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$out/$name.status"
}

# A signoff run passes here only with PARTIAL, OPEN or PASS as its verdict
signoff_step() {
    local log=$1
    shift
    signoff run signoff/mdu.toml "$@" > "$log" 2>&1
    local status=$?
    tail -n 1 "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The three lanes run side by side, one step each at a time. Every make step
# that reads the placed database walks the stage stamps of make place, which
# two make runs must never rewrite at once, so those steps follow the flow
# in its own lane. The other lanes read only the RTL and the bench. The
# function run also records a hash of build/mdu/1_synth.v among its inputs,
# which the flow may be writing at that time, but none of its checks reads it.

# Function: lock, design, bench, coverage and mutants
function_lane() {
    step function signoff_step "$out/function.signoff.log" --only lock,design,bench,coverage,mutants \
        --out "$out/signoff-function"
}

# Flow through global placement, with its own checks, then the checks of the
# placed database: constraints and taps, floorplan and scan targets, scan
# shift through every chain, and the SLVT report on its bad input too
flow_lane() {
    step flow make place
    step early signoff_step "$out/early.signoff.log" --early build/mdu/3_place.odb --out "$out/signoff-early"
    step floorplan make check-floorplan
    step scan make scan-sim
    step slvt make test-slvt
}

# Control outputs known after each reset, four-state, and the own checks on
# their bad inputs
rtl_lane() {
    step xcheck make xcheck
    step checks make test-checks
    step bench-rules make test-bench-rules
    step xcheck-case make test-xcheck
}

started=$SECONDS
function_lane &
flow_lane &
rtl_lane &
wait

# ----------------------------------------------------------------------------
# Results in list order
# ----------------------------------------------------------------------------

passed=0
failed=0
failures=()
for name in $steps; do
    status=none
    seconds=0
    [ -f "$out/$name.status" ] && read -r status seconds < "$out/$name.status"
    echo "=== $name"
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "    pass ($seconds s)"
    elif [ "$status" = none ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL, the step did not end"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL, exit $status after $seconds s (end of $out/$name.log follows)"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
done

echo
echo "wall time $((SECONDS - started)) s"
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
