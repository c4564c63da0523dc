kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.102
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.416
uncertainty_ns = [0.05, 0.31]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.31]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.2]

[[goal]]
figure = "bench_cycles_per_frame"
max = 704

[[goal]]
figure = "bench_latency_cycles"
max = 1100

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "power_mw"
max = 45.0

# Compact outline: a 1.6:1 die of at most 2.3 mm2, about 16% under the full-size block's
[[goal]]
figure = "die_area_um2"
max = 2300000
