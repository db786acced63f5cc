# Smiltene-EPS sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[goal]]
figure = "bench_frames_per_second"
min = 450

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Outline frozen at RTL freeze: 1805.28 x 899.64 um, about twice as wide as tall, 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 1624101
max = 1624103
