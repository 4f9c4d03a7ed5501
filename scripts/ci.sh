#!/usr/bin/env bash
# the checks that run on every landing, from a clean checkout
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result

# Each step writes its output to its own log and prints it when it ends, so that steps that run
# side by side do not mix their lines.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local status=0
    "$@" > "$logs/$name.log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    local verdict=passed
    [ "$status" -eq 0 ] || verdict="FAILED (exit $status)"
    echo "$name $verdict, $seconds s" > "$logs/$name.result"
    flock "$logs/print.lock" bash -c 'echo "=== $1"; tail -n 40 "$2"; echo "=== $1: $3"' _ \
        "$name" "$logs/$name.log" "$verdict, $seconds s"
    return "$status"
}

# a step that cannot run because one before it failed
skipped() {
    echo "$1 FAILED (not run: $2 failed), 0 s" > "$logs/$1.result"
}

# a verdict of SIGNOFF PARTIAL or OPEN exits 0; FAIL and ERROR exit non-zero
signoff_step() {
    signoff run signoff/riesa_dni.toml "$@"
}

# Threads on the 15 cores: the function step takes 7 throughout. The flow takes the other 8 up to
# placement, and the early run and the checks on the placed design then take 4 each.

# The flow through global placement stops on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply. The early run is the longest
# step after it, so it starts as soon as the placed DEF is written.
placed_design() {
    if step flow_to_placement make place; then
        step early_signoff signoff_step --early build/place/riesa_dni.def -j 4 &
        step equivalence make equivalence LAST_STAGE=place
        step floorplan_targets make check-floorplan
        step scan_shift make scan-shift
        wait
    else
        for name in early_signoff equivalence floorplan_targets scan_shift; do
            skipped "$name" flow_to_placement
        done
    fi
}

# the long-life views, which the sign-off configuration reads too
if step kit make setup; then
    step function signoff_step --only lock,design,bench,coverage,mutants -j 7 &
    placed_design &
    wait
else
    for name in function flow_to_placement early_signoff equivalence floorplan_targets scan_shift; do
        skipped "$name" kit
    done
fi

step four_state make xprop

echo "=== summary"
failed=0
for name in kit function flow_to_placement early_signoff equivalence floorplan_targets scan_shift four_state; do
    if [ -f "$logs/$name.result" ]; then
        cat "$logs/$name.result"
    else
        echo "$name FAILED (no result)"
    fi
    grep -q " passed, " "$logs/$name.result" 2>/dev/null || failed=$((failed + 1))
done
echo "$SECONDS s in all, $failed failed"
[ "$failed" -eq 0 ]
