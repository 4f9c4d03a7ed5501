#!/usr/bin/env bash
# the checks that run on every landing, from a clean checkout
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

# a verdict of SIGNOFF PARTIAL or OPEN exits 0; FAIL and ERROR exit non-zero
signoff_step() {
    signoff run signoff/riesa_dni.toml "$@" 2>&1 | tee -a build/ci_signoff.log | tail -n 40
    return "${PIPESTATUS[0]}"
}

mkdir -p build
: > build/ci_signoff.log

step kit make setup
step function signoff_step --only lock,design,bench,coverage,mutants -j 8
step flow_to_placement make ci-flow
step floorplan_targets make check-floorplan
step early_signoff signoff_step --early build/place/riesa_dni.def
step four_state make xprop
step scan_shift make scan-shift

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
