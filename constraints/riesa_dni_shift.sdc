# Scan shift runs both clocks at 100 MHz from the tester, and every port has the same budget.
set clk_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# register port clock
create_clock -name rp_clk -period 10000 [get_ports rp_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The scan enable is left free here instead of held at 1. With SE at 1 the timer takes the clock
# gate's conditional arc, which in the kit's Liberty passes only the falling edge, so every
# flip-flop behind a gate would shift untimed. Left free, the gate keeps both edges, the D pins
# are timed at 10 ns beside SI, and scan_en itself is timed against clk.

source constraints/riesa_dni_boundary.sdc

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival rp_clk]

# Chain 31 holds the register port's flip-flops, so its ends shift on rp_clk.
set port_chain 31

# core ports
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain != $port_chain} {
        lappend core_chain_in "scan_in\[$chain\]"
        lappend core_chain_out "scan_out\[$chain\]"
    }
}
set core_inputs [get_ports [concat {ri_* ti_* ad_* scan_en} $core_chain_in]]
set core_outputs [get_ports [concat {ro_* to_*} $core_chain_out]]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# register port and its chain
set port_inputs [get_ports [list rp_req rp_we rp_addr* rp_wdata* "scan_in\[$port_chain\]"]]
set port_outputs [get_ports [list rp_ack rp_rdata* "scan_out\[$port_chain\]"]]
set_input_delay {*}$port_edge -max 4000 $port_inputs
set_input_delay {*}$port_edge -min 0 $port_inputs
set_output_delay {*}$port_edge -max 4000 $port_outputs
set_output_delay {*}$port_edge -min 0 $port_outputs

source constraints/riesa_dni_crossings.sdc
