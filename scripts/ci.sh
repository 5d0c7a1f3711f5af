#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, function through global placement
# ============================================================================

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL (end of $out/$name.log follows)"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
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

# Function: lock, design, bench, coverage and mutants
step function signoff_step "$out/function.signoff.log" --only lock,design,bench,coverage,mutants --out "$out/signoff-function"

# Flow through global placement, with its own checks
step flow make place

# Constraints and taps on the placed database
step early signoff_step "$out/early.signoff.log" --early build/mdu/3_place.odb --out "$out/signoff-early"

# Floorplan and scan targets on the placed database
step floorplan make check-floorplan

# Scan shift through every chain of the placed netlist
step scan make scan-sim

# Control outputs known after each reset, four-state
step xcheck make xcheck

# Own checks, each on its bad input too
step slvt make test-slvt
step checks make test-checks
step bench-rules make test-bench-rules
step xcheck-case make test-xcheck

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
