#!/bin/bash
# Shift simulation of every scan chain on the placed netlist:
#   scripts/scan_shift.sh [NETLIST.v CHAINS.txt]
# Without arguments the netlist is written from the placed database and checked against the
# chain list of the same placement. SCAN_WORK moves the work folder from build/scan.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${SCAN_WORK:-build/scan}
mkdir -p "$work"

if [ $# -ge 2 ]; then
    netlist=$1
    chains=$2
else
    chains=build/place/scan_chains.txt
    netlist=$work/riesa_dni.v
    sh tools/layout_netlist.sh build/place/riesa_dni.odb "$netlist" "$work/netlist.log" > /dev/null
fi

awk '$1 == "chain" { print $2, $4 }' "$chains" > "$work/chain_lengths.txt"

# every scan flip-flop of the netlist must be on a chain
flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
linked=$(awk '{ sum += $2 } END { print sum + 0 }' "$work/chain_lengths.txt")
if [ "$flops" != "$linked" ]; then
    echo "scan-shift: FAIL, $flops scan flip-flops in the netlist and $linked on the chains"
    exit 1
fi

# Run-time copies of the PDK's combinational models, one per threshold voltage. The netlist
# mixes RVT, LVT and SLVT, while the platform has RVT models only.
cells=$work/cells
mkdir -p "$cells"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
    source=$stdcell/asap7sc7p5t_$group.v
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$cells/${group}_$flavour.v"
    done
done

models=(tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv
        tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_R.sv)

build=$work/obj
rm -rf "$build"
verilator --binary --timing --x-initial unique --x-assign unique --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module riesa_dni_scan_tb --Mdir "$build" -o scan_sim \
    tests/scan/scan_cells.v "$cells"/*.v "${models[@]}" "$netlist" tests/scan/riesa_dni_scan_tb.sv \
    > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    echo "scan-shift: FAIL (build)"
    exit 1
}

status=0
"$build/scan_sim" +verilator+rand+reset+2 +chains="$work/chain_lengths.txt" > "$work/scan.log" 2>&1 \
    || status=$?
grep -E '^SCAN' "$work/scan.log" | grep -v ' 0 wrong$' || true

if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/scan.log"; then
    echo "scan-shift: FAIL (exit $status), see $work/scan.log"
    exit 1
fi
echo "scan-shift: PASS, $(grep -c ' 0 wrong$' "$work/scan.log") chains clean, $flops flip-flops"
