set clk_period 964.5

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# register port clock
create_clock -name rp_clk -period 10000 [get_ports rp_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional operation holds the scan enable low, which also opens the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/riesa_dni_boundary.sdc

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival rp_clk]

# ring-in and tributary-in
set_input_delay {*}$core_edge -max 400 [get_ports {ri_* ti_*}]
set_input_delay {*}$core_edge -min 0 [get_ports {ri_* ti_*}]

# add
set_input_delay {*}$core_edge -max 500 [get_ports ad_*]
set_input_delay {*}$core_edge -min 0 [get_ports ad_*]

# ring-out
set_output_delay {*}$core_edge -max 450 [get_ports ro_*]
set_output_delay {*}$core_edge -min 0 [get_ports ro_*]

# tributary-out
set_output_delay {*}$core_edge -max 400 [get_ports to_*]
set_output_delay {*}$core_edge -min 0 [get_ports to_*]

# register port
set port_inputs [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set_input_delay {*}$port_edge -max 4000 $port_inputs
set_input_delay {*}$port_edge -min 0 $port_inputs
set_output_delay {*}$port_edge -max 4000 [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$port_edge -min 0 [get_ports {rp_ack rp_rdata*}]

# scan ports
# With scan_en low no flip-flop takes its SI pin, so the chain inputs are held at 0 here. That
# leaves the first stage of every chain without a path in this mode, where the ports have no
# budget, while shift mode times them.
set_case_analysis 0 [get_ports scan_in*]
# The chain outputs have no budget in this mode either. One clk period bounds them, which keeps
# the last stage of every chain constrained.
set_max_delay $clk_period -to [get_ports scan_out*]

source constraints/riesa_dni_crossings.sdc
