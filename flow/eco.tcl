set input_db build/route/riesa_dni.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
file mkdir build/eco

# timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/eco/riesa_dni.spef
foreach corner {SS FF} {
    read_spef -corner $corner build/eco/riesa_dni.spef
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > build/eco/limits_before.rpt

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew misses" $setup_slack $hold_slack $slew_misses]

# Extraction drops the router's patches from the database in memory, so a layout that needs no
# repair is passed on as the router wrote it.
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0} {
    puts "eco: nothing to repair"
    file copy -force build/route/riesa_dni.odb build/eco/riesa_dni.odb
    file copy -force build/route/riesa_dni.def build/eco/riesa_dni.def
} else {
    # repairs, placed and routed incrementally
    source flow/clock_nets.tcl
    set clock_tree_nets [clock_tree_nets {clk rp_clk}]
    set_routing_layers -signal $signal_layers -clock M6-M7
    if {[info exists ::env(CLOCK_LAYER_HOOK)] && $::env(CLOCK_LAYER_HOOK) ne ""} {
        source $::env(CLOCK_LAYER_HOOK)
    }
    set hold_margin 2
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc build/eco/drc.rpt
    check_antennas -report_file build/eco/antenna.rpt

    write_db build/eco/riesa_dni.odb
    write_def build/eco/riesa_dni.def

    # the repaired layout, extracted again
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef build/eco/riesa_dni.spef
    foreach corner {SS FF} {
        read_spef -corner $corner build/eco/riesa_dni.spef
    }
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators > build/eco/limits_after.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 > build/eco/worst_path.rpt
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 > build/eco/worst_hold.rpt
}
