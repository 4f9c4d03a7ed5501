# Riesa-DNI ring interconnect selector slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000 cells as placed

[[corner]]
name = "SS"                         # 0.63 V, 100 C: setup with OCV and aging; hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                         # hold, with clock-path aging
role = "fast"

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[timing]
max_slew_ns = 0.080                 # data; the SDC also sets 50 ps on clock paths

# clocks by mode: core clock 1.0368 GHz, register port 100 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9645
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rp_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets
[[timing.port]]
name = ["ri_*", "ti_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ad_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "ro_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "to_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift: every port against the 100 MHz shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x128 = 3.0, fakeram7_64x256 = 5.0, fakeram_256x64 = 2.0, fakeregfile_128x64 = 2.0 }

[routing]
top_layer = "M7"                    # signals on M1-M7
top_supply_layer = "M9"             # power on M8-M9

# throughput and through latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_ring_out_bytes_per_column"
min = 768

[[goal]]
figure = "bench_trib_out_bytes_per_column"
min = 768

[[goal]]
figure = "bench_through_latency_cycles"
max = 5

# outline frozen at RTL freeze: 439.56 x 219.78 um, the 2:1 rectangle that 52% utilization gave
[[goal]]
figure = "die_area_um2"
max = 96700
