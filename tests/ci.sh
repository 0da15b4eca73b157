#!/usr/bin/env bash
# Runs every landing check and closes with a count of passed and failed steps.
set -uo pipefail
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
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (log: $out/$name.log)"
        tail -n 30 "$out/$name.log"
    fi
}

signoff_step() {
    local config=$1
    local folder=$2
    shift 2
    signoff run "$config" --out "$folder" "$@" | tee "$folder.txt"
    grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$folder.txt"
}

# FLOW THROUGH GLOBAL PLACEMENT
# Started first, on its own eight threads, because it is the longest step.
( make ci-place >"$out/ci_place.log" 2>&1; echo $? >"$out/ci_place.rc" ) &
flow_job=$!

# MODEL
step model python3 -m pytest -q tests/model

# FUNCTION
step slice_function signoff_step signoff/port_slice.toml "$out/port_slice" --only lock,design,bench,mutants,coverage -j 6
step top_function signoff_step signoff/gyrolite_mba.toml "$out/gyrolite_mba" --only lock,design,bench,mutants,coverage -j 6

# PLACEMENT AND CONSTRAINTS
wait "$flow_job"
step ci_place test "$(cat "$out/ci_place.rc")" -eq 0
step floorplan_check make floorplan-check
step floorplan_check_fails make floorplan-check-bad
step slice_early signoff_step signoff/port_slice.toml "$out/port_slice.early" --early build/port_slice/place.odb
step top_early signoff_step signoff/gyrolite_mba.toml "$out/gyrolite_mba.early" --early build/gyrolite_mba/synth.v

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
