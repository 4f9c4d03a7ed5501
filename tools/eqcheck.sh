#!/bin/sh
# Proves a netlist (.v) or a layout (.odb) equal to the RTL: sh tools/eqcheck.sh SOURCE FOLDER
set -e
source=$1
work=$(realpath -m "$2")
kit=$(realpath "$(dirname "$KIT_TCL")")

# The checker refuses paths through links and inputs in its own folder, so the inputs go one
# folder below the real work folder.
rm -rf "$work"
mkdir -p "$work/in"

libs=$(ls "$kit"/lib/*_SS_*.lib.gz "$kit"/lib/fake*.lib)

case "$source" in
    *.odb) env LAYOUT_ODB="$source" LAYOUT_NETLIST="$work/in/layout.v" LAYOUT_LIBERTY="$libs" \
               laypnr -no_init -no_splash -threads "$THREADS" -exit -log "$work/netlist.log" tools/netlist.tcl ;;
    *) cp "$source" "$work/in/layout.v" ;;
esac

# scan outputs carry the chains, which the RTL ties low
tclsh tools/remove_ports.tcl "$work/in/layout.v" "$work/in/net.v" scan_out

gatesyn ref --top riesa_dni ${SLOT_GROUPS_PER_WORD:+-G SLOT_GROUPS_PER_WORD=$SLOT_GROUPS_PER_WORD} \
    $(for lib in $libs; do echo --lib "$lib"; done) --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(cat "$RTL_LIST") > "$work/ref.log" 2>&1
cp -r "$SYNTH_STAGES" "$work/in/stages"

# Where the RTL leaves values open, an x of the reference may take any value that serves.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# Both clocks are listed and the glitch rule is off, as the design has two clocks. The scan
# enable is held at 0, which compares the functional mode.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'riesa_dni'
verilog_design2_top: 'riesa_dni'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'rp_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { status=$?; tail -n 20 run.log; exit $status; }
tail -n 5 run.log
