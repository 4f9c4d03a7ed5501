# Crossings between clk and rp_clk pass sync_2ff or carry fields that the handshake holds still
# while they are sampled. Their phase is free, so setup is replaced by a bound of one clk period
# that keeps each transfer inside one sampling window.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
# no hold relation exists between the edges of unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
# as above, from the register port into the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
# no hold relation exists between the edges of unrelated clocks
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]

# The resets are asserted at any time and released through reset_sync in each domain that uses
# them, so they carry no input delay. One clk period bounds the path to every synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n rp_rst_n}]
# an asynchronous reset has no hold relation to any clock edge
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]
