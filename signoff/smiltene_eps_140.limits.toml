# Smiltene-EPS 140 MHz speed grade: sign-off limits, from the specification
# The same block, pins and outline as the 120 MHz grade, closed at a 140 MHz core clock.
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
period_ns = 7.142
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# The chip's neighbours keep their delays in ns, so the block's share of each cycle shrinks.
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

# 140 MHz over 516 x 516 cycles a frame (512 x 512 with 4 idle cycles a line and 4 idle lines)
[[goal]]
figure = "bench_frames_per_second"
min = 525

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# The outline of the 120 MHz grade, frozen at its RTL freeze: 1805.28 x 899.64 um
[[goal]]
figure = "die_area_um2"
min = 1624101
max = 1624103
