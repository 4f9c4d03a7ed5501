set input_db build/eco/riesa_dni_func.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
source flow/eco_common.tcl

# hold in shift mode, where the scan inputs reach the first flip-flop of each chain
extract_corners build/eco/riesa_dni_func.spef
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > build/eco/limits_shift.rpt
puts "eco: [sta::max_slew_violation_count] slew misses in shift mode"

source flow/clock_nets.tcl
set clock_tree_nets [clock_tree_nets {clk rp_clk}]
set_routing_layers -signal $signal_layers -clock M6-M7
if {[info exists ::env(CLOCK_LAYER_HOOK)] && $::env(CLOCK_LAYER_HOOK) ne ""} {
    source $::env(CLOCK_LAYER_HOOK)
}
set hold_margin 2
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc build/eco/drc.rpt
check_antennas -report_file build/eco/antenna.rpt

write_db build/eco/riesa_dni.odb
write_def build/eco/riesa_dni.def

# the repaired layout, extracted again
extract_corners build/eco/riesa_dni.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > build/eco/worst_hold_shift.rpt

# mode shift leaves scan_en free, so this also checks the slew of its tree
report_check_types -max_slew -max_capacitance -violators > build/eco/limits_after.rpt
puts "eco: [sta::max_slew_violation_count] slew misses with scan_en free"
