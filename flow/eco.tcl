set input_db build/route/riesa_dni.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
source flow/eco_common.tcl
file mkdir build/eco

# timing on the extracted wires
extract_corners build/eco/riesa_dni_route.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The scan enable and scan inputs are constant in this mode, so timing gives their nets no slew
# and no repair touches them. Their case analysis is lifted while the ports and the scan_en tree
# are repaired, and set again before the timing repairs.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports
report_check_types -max_slew -max_capacitance -violators > build/eco/limits_before.rpt
puts "eco: [sta::max_slew_violation_count] slew misses with the scan ports free"

# repairs, placed and routed incrementally
source flow/clock_nets.tcl
set clock_tree_nets [clock_tree_nets {clk rp_clk}]
set_routing_layers -signal $signal_layers -clock M6-M7
if {[info exists ::env(CLOCK_LAYER_HOOK)] && $::env(CLOCK_LAYER_HOOK) ne ""} {
    source $::env(CLOCK_LAYER_HOOK)
}
global_route -start_incremental

# port buffers and the scan_en tree; the sign-off extraction gives the scan input nets about 1 ps
# more slew than this session's, so 5 % of the slew limit is kept in hand
buffer_ports -inputs -outputs
repair_design -case_ports -slew_margin 5
set_case_analysis 0 $scan_ports

set hold_margin 2
repair_timing -setup -skip_last_gasp -skip_pin_swap -copy_registers off
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc build/eco/drc_func.rpt

write_db build/eco/riesa_dni_func.odb
