set input_db build/floorplan/riesa_dni.odb
source flow/read_design.tcl
file mkdir build/pdn

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The grid is built in three passes. Straps on M8 run parallel to the rails, and a grid that
# holds both stops on channels it cannot repair; so the straps come first, the rails second, and
# the via stacks from the rails to M9 last, over what the first two passes left.

# M8 and M9 straps, and the macro supply pins (M4) joined to M8
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins $strap_layer_vertical
# Each M8 strap lies midway between two rails, so the stacks that rise from the rails pass
# beside it with the minimum spacing and the straps can run the whole width.
add_pdn_stripe -grid straps -layer $strap_layer_horizontal -width 0.12 -spacing 0.15 -pitch 0.54 \
    -offset 0.135 -extend_to_boundary
add_pdn_stripe -grid straps -layer $strap_layer_vertical -width $strap_width_vertical \
    -spacing [expr {$strap_pitch_vertical / 2 - $strap_width_vertical}] -pitch $strap_pitch_vertical \
    -offset $strap_offset_vertical -extend_to_boundary
# Above M6 the generated via arrays break the cut spacing of the PDK unless their pitch is set.
add_pdn_connect -grid straps -layers [list $strap_layer_horizontal $strap_layer_vertical] -cut_pitch 0.114
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
    -grid_over_pg_pins -halo 0
add_pdn_connect -grid macros -layers [list M4 $strap_layer_horizontal] -cut_pitch 0.114 -max_columns 2 \
    -min_width_layers {M5 M6 M7}
add_pdn_connect -grid macros -layers [list M4 $strap_layer_vertical] -cut_pitch 0.114 -max_columns 2 \
    -min_width_layers {M5 M6 M7 M8}
pdngen -failed_via_report build/pdn/failed_vias_straps.rpt
pdngen -reset

# rails on M1 and M2
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid rails -layers {M1 M2}
pdngen
pdngen -reset

# via stacks from the rails to the M9 straps; nothing else is drawn on M3 to M7
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name stacks -existing
add_pdn_connect -grid stacks -layers [list M2 $strap_layer_vertical] -cut_pitch 0.114 -max_columns 2 \
    -min_width_layers {M3 M4 M5 M6 M7}
pdngen -failed_via_report build/pdn/failed_vias_stacks.rpt

check_power_grid -net VDD -error_file build/pdn/grid_VDD.rpt
check_power_grid -net VSS -error_file build/pdn/grid_VSS.rpt

# signal and clock wires stay on M2 to M7; M1 holds the cells' own pins and the rails
set_routing_layers -signal $signal_layers -clock $signal_layers

write_db build/pdn/riesa_dni.odb
write_def build/pdn/riesa_dni.def
