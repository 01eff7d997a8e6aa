# Aquifer-DCF: the specification's limits for the block at 120 MHz
kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; this is the ceiling
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# core clock, 120 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# APB clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# shot links toward the sorter and the formatter
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]

# violation stream, whose buffer is farther away
[[timing.port]]
name = "viol_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0, 9.0]
output_ns = [0, 9.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# sustained workload, against the 2.5 cycles a shot that the writer allows
[[goal]]
figure = "bench_cycles_per_kshot"
max = 2500

# the formatter sizes its look-ahead from this bound
[[goal]]
figure = "bench_latency_cycles"
max = 36

# outline at the starting utilization of 52% of the RTL with the tree's word copies of ac71a3c
# (4,725,090 um2 in r49)
[[goal]]
figure = "die_area_um2"
max = 4725090
