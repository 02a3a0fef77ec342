kind = "block"
kit = "ihp-sg13g2"
cells = 14000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.2004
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

[[timing.port]]
name = "drv_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fb*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cor*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.85]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_sample_cycles"
max = 8

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_update_cycles"
max = 8192

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# Outline at 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4820000

# Release 1.1's energy per sample at 161.28 MHz, partitions included
[[goal]]
figure = "power_mw"
max = 138.0
