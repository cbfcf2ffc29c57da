# Cottontail-CMP top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# port budgets by interface
[[timing.port]]
name = ["pixel_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput and first-beat latency from the workload run
[[goal]]
figure = "bench_frame_cycles"
max = 256

[[goal]]
figure = "bench_frame_latency"
max = 18

# outline fixed at RTL freeze: bounding box 3,180 x 1,060 um of the L
[[goal]]
figure = "die_area_um2"
max = 3370800
