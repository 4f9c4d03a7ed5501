#!/usr/bin/env bash
# the whole sign-off: the layout rebuilt to GDS, the sign-off command, and the project's own checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
open=0
results=()

# a failing own check whose key stands in signoff/pending is open, not failed
pending_reason() {
    grep -E "^$1([. ]|$)" signoff/pending 2>/dev/null | head -n 1
}

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        results+=("PASS $name")
        if grep -qE "^$name " signoff/pending 2>/dev/null; then
            failed=$((failed + 1))
            results+=("FAIL $name: passes but is still listed in signoff/pending")
        fi
    elif [ -n "$(pending_reason "$name")" ]; then
        open=$((open + 1))
        results+=("OPEN $name: $(pending_reason "$name")")
    else
        failed=$((failed + 1))
        results+=("FAIL $name")
    fi
}

step layout make final
# the command's own process holds about 40 GB once the layout is read, and its jobs up to 16 GB
# each: on a 48 GB machine, give it swap (about 56 GB was used here) or fewer cores
step signoff signoff run signoff/riesa_dni.toml -j "${SIGNOFF_CORES:-6}" --record
step check_floorplan make check-floorplan
step clock_report make clock-report
step clock_layers make clock-layers
step slvt_share make slvt-share
step xprop make xprop
step scan_shift make scan-shift

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed, $open open"
[ "$failed" -eq 0 ]
