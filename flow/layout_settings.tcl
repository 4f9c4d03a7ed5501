# floorplan
# The outline was frozen at RTL freeze: the 2:1 rectangle that 52% utilization gave the first
# full netlist. From then on the utilization follows the netlist.
set die_width 439.56
set die_height 219.78
set die_area_limit 96700
set die_aspect 2.0
set core_margin 2.16
set macro_halo 2.16
set macro_grid 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_side M4
set pin_layer_top M5

# power grid
set rail_layers {M1 M2}
set strap_layer_horizontal M8
set strap_layer_vertical M9
set strap_width_vertical 1.6
set strap_pitch_vertical 5.4
set strap_offset_vertical 1.0
set strap_width_horizontal 0.21
set strap_clearance_horizontal 0.06
set row_end_reach 0.5
set row_end_offset 0.25
set tree_site_reach 3.0
set tree_site_step 0.54
set extra_stack_clearance 0.4

# clock tree
set clock_tree_rule clock_tree_2s

# routing
set signal_layers M2-M7
set supply_layers M8-M9

# placement
set place_density 0.58

# scan
set scan_chains 32
set scan_chain_limit 1662
set port_scan_chain 31
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24

# cells that repairs may not add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
