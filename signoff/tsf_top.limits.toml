kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "img_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_load_cycles"
max = 6144

[[goal]]
figure = "vote_lane_cycles"
value = "bench_vote_cycles * bench_lanes"
max = 40000

# Outline of four partitions at 53% utilization, three 40 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 10250000
