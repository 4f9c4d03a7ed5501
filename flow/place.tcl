set input_db build/pdn/riesa_dni.odb
source flow/read_design.tcl
file mkdir build/place

# The output registers are held in strips beside their pins on the east edge. Left free, the
# placer pulls them towards the select logic, and the wire to the pin then costs the output budget.
proc output_registers {pattern} {
    set registers {}
    foreach port [get_ports $pattern] {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
        set cells [lmap cell $cells { expr {[get_full_name $cell] eq "" ? [continue] : $cell} }]
        if {[llength $cells] <= 4} {
            lappend registers {*}$cells
        }
    }
    lsort -unique [lmap cell $registers { sta::sta_to_db_inst $cell }]
}
proc hold_in_strip {name registers x1 y1 x2 y2} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
        [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers {
        $group addInst $inst
    }
    puts "$name: [llength $registers] registers"
}
set core [$block getCoreArea]
set right [expr {[$core xMax] / 1000.0}]
set bottom [expr {[$core yMin] / 1000.0}]
set top [expr {[$core yMax] / 1000.0}]
set half [expr {($top - $bottom) / 2.0}]
set strip 12.0
hold_in_strip ring_out_registers [output_registers {ro_*}] \
    [expr {$right - $strip}] [expr {$bottom + $half}] $right $top
hold_in_strip tributary_out_registers [output_registers {to_*}] \
    [expr {$right - $strip}] $bottom $right [expr {$bottom + $half}]

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
repair_design
# No register is copied, so that the equivalence check still pairs every register with the RTL.
repair_timing -setup -skip_pin_swap -copy_registers off
detailed_placement
check_placement

# timing at SS in func, with the derates of the grade
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end > build/place/endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > build/place/worst_path.rpt
report_design_area

write_db build/place/riesa_dni.odb
write_def build/place/riesa_dni.def

source flow/place_checks.tcl

# Congestion estimate for the run records. It follows the checkpoint, which stays without routes;
# the layer adjustment is the one routing starts from.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file build/place/congestion.rpt -allow_congestion
