#!/usr/bin/env bash
# Runs every landing check in turn and prints one line per step and a count.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# SOURCES AND MODEL
step tools make check-tools
step lock signoff lock
step model-selftest python3 -m model.selftest
step model-cases python3 model/make_cases.py --check

# BENCH ON RTL
step signoff-function make signoff-function
step unit-tests make unit-tests
step lane-count make lanes-test

# BENCH OF THE RELEASE'S PATCH
step patch-bench make patch-bench
step patch-bench-fails make patch-bench-fails
step patch-column-bench-fails make patch-column-bench-fails

# NEW TESTS OF RELEASE 2.1'S FLAG, ON RELEASE 2.0'S FUNCTION
step fix-bench-fails make fix-bench-fails
step fix-column-bench-fails make fix-column-bench-fails

# BENCH OF RELEASE 3.0
step release3-bench make release3-bench
step release3-bench-fails make release3-bench-fails
step release3-lanes make release3-lanes

# FLOW THROUGH GLOBAL PLACEMENT
step place make place
step flow-reports make check-flow
step floorplan-targets make check-floorplan
step floorplan-check-fails make check-floorplan-cases
step equivalence make equivalence

# CONSTRAINTS AT EACH LEVEL
step early-doppler make early
step early-column make early-column

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
