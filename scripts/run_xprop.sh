#!/bin/bash
# Four-state simulation of the RTL from reset: scripts/run_xprop.sh [REPLACEMENT.sv ...]
# A replacement file stands in for the RTL file of the same name.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/xprop
mkdir -p "$work"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
    found=0
    for index in "${!rtl[@]}"; do
        if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
            rtl[$index]=$replacement
            found=1
        fi
    done
    [ $found = 1 ] || { echo "xprop: $replacement replaces no RTL file" >&2; exit 1; }
done

printf '%s\n' tb/models/*.sv "${rtl[@]}" tests/xprop/riesa_dni_xprop_tb.sv > "$work/files.f"

status=0
sh tools/sim_xprop.sh "$work/files.f" riesa_dni_xprop_tb > "$work/xprop.log" 2>&1 || status=$?
grep -E '^XPROP' "$work/xprop.log" || true

# a run that ends without its pass line fails, whatever the exit code
if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$work/xprop.log"; then
    echo "xprop: FAIL (exit $status), see $work/xprop.log"
    exit 1
fi
echo "xprop: PASS"
