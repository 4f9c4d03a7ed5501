set input_db build/cts/riesa_dni.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
file mkdir build/route

# The tree from the root down to the leaf drivers' inputs stays on M6 and M7; the leaf nets and
# the signals take M2 to M7. The clock range of the router covers only nets that reach no
# register, and the nets into the clock gates reach one, so a hook from the tools gives the tree
# nets their range by name.
source flow/clock_nets.tcl
set clock_tree_nets [clock_tree_nets {clk rp_clk}]
set_routing_layers -signal $signal_layers -clock M6-M7

# A tree net without the double-spaced rule would be routed at single spacing without notice.
set ruled 0
foreach name $clock_tree_nets {
    set rule [[$block findNet $name] getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $clock_tree_rule} {
        assign_ndr -ndr $clock_tree_rule -net $name
        incr ruled
    }
}
puts "clock tree nets: [llength $clock_tree_nets], $ruled given the rule $clock_tree_rule here"
if {[info exists ::env(CLOCK_LAYER_HOOK)] && $::env(CLOCK_LAYER_HOOK) ne ""} {
    source $::env(CLOCK_LAYER_HOOK)
}
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_report_file build/route/congestion.rpt -verbose

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

# repairs on the global routes, with the scan enable free for slew and hold as in the tree stage
set hold_margin 5
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > build/route/global_worst_path.rpt

source flow/supply_keepouts.tcl
add_supply_keepouts
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc build/route/drc.rpt

# The PDK's technology LEF has no antenna rules and no diode cell, so the check finds nothing
# today. A violation would be repaired with bridges and the nets routed again.
if {[check_antennas -report_file build/route/antenna.rpt] > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc build/route/drc.rpt
    check_antennas -report_file build/route/antenna.rpt
}

report_design_area

write_db build/route/riesa_dni.odb
write_def build/route/riesa_dni.def
