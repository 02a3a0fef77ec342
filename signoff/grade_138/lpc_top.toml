# MODES
# The constraints read the grade's clk period from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/lpc_top.sdc"]
vars = { CLK_PERIOD = "7.2338" }

[[mode]]
name = "shift"
sdc = ["constraints/lpc_top.sdc"]
vars = { CLK_PERIOD = "7.2338" }

[[mode]]
name = "mbist"
sdc = ["constraints/lpc_top.sdc"]
vars = { CLK_PERIOD = "7.2338" }

# Scan shift keeps the grade's functional port budgets at the shift period
[[timing.port]]
name = "drv_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fb*"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cor*"
modes = ["shift"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# POWER
# Release 1.1 draws at most 85% of release 1.0's 139.6 mW on the workload,
# the partitions' own runs included.
[[goal]]
figure = "power_mw"
max = 118.6
