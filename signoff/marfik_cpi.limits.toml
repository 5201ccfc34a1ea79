# Marfik-CPI sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 31,000 instances
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# core clock, 140 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

# APB clock, 50 MHz, asynchronous to core_clk
[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# pilot input, west, the matched filter abuts
[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# results, east, the frame demodulator sits across a channel
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# APB, north, 9 ns of the 20 ns period outside the block
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# any other timed port, such as a scan output seen from the core clock
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "result_*"
load_ff = 30

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# live update, last pilot symbol at the west port to its coefficients at the east port
[[goal]]
figure = "bench_max_live_update_cycles"
max = 24

# pass time of 2016/lanes cycles
[[goal]]
figure = "pass_lane_cycles"
value = "bench_max_pass_cycles * bench_lanes"
max = 2016

# outline at RTL freeze: 53% starting utilization, twice as wide as tall (2358.72 x 1179.36 um)
[[goal]]
figure = "die_area_um2"
max = 2790000
