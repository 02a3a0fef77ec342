# MODES
# The constraints read the grade's clk period from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/lpc_top.sdc"]
vars = { CLK_PERIOD = "6.2004" }

[[mode]]
name = "shift"
sdc = ["constraints/lpc_top.sdc"]
vars = { CLK_PERIOD = "6.2004" }

[[mode]]
name = "mbist"
sdc = ["constraints/lpc_top.sdc"]
vars = { CLK_PERIOD = "6.2004" }

# Scan shift keeps the grade's functional port budgets at the shift period
[[timing.port]]
name = "drv_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fb*"
modes = ["shift"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cor*"
modes = ["shift"]
output_ns = [0.0, 2.85]
driver = "sg13g2_buf_4"
load_ff = 10
