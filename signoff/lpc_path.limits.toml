kind = "block"
kit = "ihp-sg13g2"
cells = 19000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 950000
