kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at 53% utilization of the frozen netlist's routed cell area
[[goal]]
figure = "die_area_um2"
max = 2005000
