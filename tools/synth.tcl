set out $env(SYNTH_OUT)
source $env(KIT_TCL)
set_thread_count $env(THREADS)

# cells of the slow corner, macros last because the first library sets the time unit
read_liberty $kit_libs(SS)
read_liberty $kit_macro_libs
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs

# Flip-flops without a scan twin and latches are barred, so that the scan swap finds an SDFH for
# every register. DFFASRHQN stays for the reset synchronizers, which are not scanned. The platform's
# own bar on the *xp* and *x1p* cells is kept.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*}
# SLVT is left to the clock tree and to repair after placement, which hold it under its share.
lappend barred *_ASAP7_75t_SL
set_dont_use $barred

# design
set sources [split [string trim [read [set list [open $env(SYNTH_RTL_LIST)]]]] \n]
close $list
set parameters {}
if {[info exists env(SLOT_GROUPS_PER_WORD)] && $env(SLOT_GROUPS_PER_WORD) ne ""} {
    set parameters [list -parameter SLOT_GROUPS_PER_WORD=$env(SLOT_GROUPS_PER_WORD)]
}
read_rtl -top riesa_dni {*}$parameters {*}$sources

# Registers keep their names and polarity and none is merged, so that the layout and the
# equivalence proof pair them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir build/kit $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the clocks are taken as ideal at
# the registers. A real clock would charge the estimated tree depth to every output path.
set_clock_latency 0 [all_clocks]
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/riesa_dni.v
