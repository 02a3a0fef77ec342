# MODES
# The constraints read the grade's clk period from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/lpc_path.sdc"]
vars = { CLK_PERIOD = "7.2338" }

[[mode]]
name = "shift"
sdc = ["constraints/lpc_path.sdc"]
vars = { CLK_PERIOD = "7.2338" }

[[mode]]
name = "mbist"
sdc = ["constraints/lpc_path.sdc"]
vars = { CLK_PERIOD = "7.2338" }

# PORT BUDGETS ON CLK
# The partition's budgets, derived from the top's in the plan (Port budgets).

# The top's drive tree registers at the partition's south pins
[[timing.port]]
name = "drv_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's interface registers above the north pins
[[timing.port]]
name = "err_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's interface registers above the north pins
[[timing.port]]
name = "upd_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The control tree's last stage
[[timing.port]]
name = "blk_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The control tree's last stage
[[timing.port]]
name = "bist_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's 3.6 ns feedback budget, port buffer and wire
[[timing.port]]
name = "fb_*"
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's gated capture words above the north pins
[[timing.port]]
name = "afb_*"
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's gated capture words above the north pins
[[timing.port]]
name = "grad_*"
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's 3.3 ns output budget, wire and port buffer
[[timing.port]]
name = "cor_*"
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 30

# POWER
# Release 1.1 draws at most 85% of release 1.0's 28.8 mW on the workload.
[[goal]]
figure = "power_mw"
max = 24.5
