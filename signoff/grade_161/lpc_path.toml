# MODES
# The constraints read the grade's clk period from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/lpc_path.sdc"]
vars = { CLK_PERIOD = "6.2004" }

[[mode]]
name = "shift"
sdc = ["constraints/lpc_path.sdc"]
vars = { CLK_PERIOD = "6.2004" }

[[mode]]
name = "mbist"
sdc = ["constraints/lpc_path.sdc"]
vars = { CLK_PERIOD = "6.2004" }

# PORT BUDGETS ON CLK
# The partition's budgets at 138.24 MHz times 6.2004 / 7.2338, so that each
# side keeps its share of the period (plan, Budgets at 161.28 MHz).

# The top's drive tree registers at the partition's south pins
[[timing.port]]
name = "drv_*"
input_ns = [0.0, 1.714]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's interface registers above the north pins
[[timing.port]]
name = "err_*"
input_ns = [0.0, 1.714]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's interface registers above the north pins
[[timing.port]]
name = "upd_*"
input_ns = [0.0, 1.714]
driver = "sg13g2_buf_4"
load_ff = 30

# The control tree's last stage
[[timing.port]]
name = "blk_*"
input_ns = [0.0, 1.714]
driver = "sg13g2_buf_4"
load_ff = 30

# The control tree's last stage
[[timing.port]]
name = "bist_*"
input_ns = [0.0, 1.714]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's 3.1 ns feedback budget, port buffer and wire
[[timing.port]]
name = "fb_*"
input_ns = [0.0, 3.943]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's gated capture words above the north pins
[[timing.port]]
name = "afb_*"
output_ns = [0.0, 1.714]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's gated capture words above the north pins
[[timing.port]]
name = "grad_*"
output_ns = [0.0, 1.714]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's 2.85 ns output budget, wire and port buffer
[[timing.port]]
name = "cor_*"
output_ns = [0.0, 3.771]
driver = "sg13g2_buf_4"
load_ff = 30
