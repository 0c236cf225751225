#!/usr/bin/env bash
# Landing checks, each step counted; the last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log/$name.log:"
    fi
    tail -n 15 "$log/$name.log"
}

# Function: lock, design and bench at each level, coverage of the whole RTL, and the
# mutants of the partition's RTL.
# The top's own mutant build compiles the whole flattened design and takes over an
# hour, so it runs with make signoff and not here.
step signoff_top_function signoff run signoff/fhr_top.toml -j "$jobs" \
    --only lock,design,bench,coverage --out build/signoff_ci/fhr_top
step signoff_port_function signoff run signoff/fhr_port.toml -D variant=south -j "$jobs" \
    --only lock,design,bench,mutants --out build/signoff_ci/fhr_port-south

# Reference model, and the four-state run
step model_tests python3 -m pytest -q model
step four_state make xcheck

# Flow of the main partition through global placement
step flow_port_south make place-ci DESIGN=fhr_port_south
step floorplan_check_port_south make check-floorplan DESIGN=fhr_port_south
step equivalence_port_south make equivalence DESIGN=fhr_port_south

# Constraints and taps, early, at every level
step early_port_south make early DESIGN=fhr_port_south
step early_port_west make early DESIGN=fhr_port_west
step early_top make early DESIGN=fhr_top

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
