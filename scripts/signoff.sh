#!/usr/bin/env bash
# the whole sign-off: the layout rebuilt to GDS, the sign-off command, and the project's own checks
set -u
cd "$(dirname "$0")/.."

# The kernel stops the sign-off command, well into its run, when memory and swap run out, so both
# are checked first. Its own process grows to 18 GB and its largest tool run to 10 GB, and the
# tools that run side by side add about 1 GB a core: on six cores the runs of commits 50e043a and
# ef666b4 used 25.5 GB and 28.7 GB at most.
base_gb=26
core_gb=1
cores=${SIGNOFF_CORES:-6}
needed_gb=$((base_gb + core_gb * cores))
meminfo=${SIGNOFF_MEMINFO:-/proc/meminfo}
memory_field() {
    awk -v key="$1:" '$1 == key && $3 == "kB" { print int($2 / 1048576); found = 1 } END { exit !found }' "$meminfo"
}
if ! total_memory=$(memory_field MemTotal) || ! total_swap=$(memory_field SwapTotal) ||
   ! free_memory=$(memory_field MemAvailable) || ! free_swap=$(memory_field SwapFree); then
    echo "signoff: cannot read the memory and swap figures from $meminfo"
    exit 1
fi
if [ $((total_memory + total_swap)) -lt "$needed_gb" ]; then
    echo "signoff: the sign-off command needs about $needed_gb GB of memory and swap with SIGNOFF_CORES=$cores," \
        "and this machine has $total_memory GB of memory and $total_swap GB of swap." \
        "Add swap; fewer cores (SIGNOFF_CORES) save about $core_gb GB each, down to $((base_gb + core_gb)) GB on one core."
    exit 1
fi
if [ $((free_memory + free_swap)) -lt "$needed_gb" ]; then
    echo "signoff: the sign-off command needs about $needed_gb GB of memory and swap with SIGNOFF_CORES=$cores," \
        "and only $free_memory GB of memory and $free_swap GB of swap are free now." \
        "Wait for other jobs to end, or set SIGNOFF_CORES to fewer cores."
    exit 1
fi

# the commit that the run judges, for the hand-off page
mkdir -p "$(readlink -f build)"
{
    echo "commit $(git rev-parse HEAD)"
    if [ -z "$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree modified"; fi
} > build/signoff_commit

passed=0
failed=0
open=0
results=()

# Each step's output goes to the terminal and to its log, from which scripts/own_check_verdict.sh
# judges it against signoff/pending.
logs=build/signoff_logs
mkdir -p "$logs"
step() {
    local name=$1
    shift
    echo "=== $name"
    "$@" 2>&1 | tee "$logs/$name.log"
    local status=${PIPESTATUS[0]}
    local verdict
    local code=0
    verdict=$(bash scripts/own_check_verdict.sh "$name" "$status" "$logs/$name.log") || code=$?
    echo "$verdict"
    case $code in
        0) passed=$((passed + 1)) ;;
        2) open=$((open + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
    while IFS= read -r line; do
        results+=("$line")
    done <<< "$verdict"
}

step layout make final
# A release run applies the sign-off command's release bars and holds its figures to the ones
# recorded in runs/signoff.csv; any other run records its figures there.
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    signoff_option=--release
else
    signoff_option=--record
fi
step signoff signoff run signoff/riesa_dni.toml -j "$cores" "$signoff_option"
step equivalence make equivalence LAST_STAGE=final
step check_floorplan make check-floorplan
step clock_report make clock-report
step clock_layers make clock-layers
step slvt_share make slvt-share
step cell_count make cell-count
step xprop make xprop
step scan_shift make scan-shift
printf '%s\n' "${results[@]}" > build/signoff_checks
step handoff make handoff

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed, $open open"
[ "$failed" -eq 0 ]
