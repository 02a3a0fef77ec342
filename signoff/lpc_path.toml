include = "signoff/lpc_path.limits.toml"
design = "designs/lpc_path.json"

[files]
synth = "build/lpc_path/synth/lpc_path.v"
def = "build/lpc_path/final/lpc_path.def"
gds = "build/lpc_path/final/lpc_path.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpc_path.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_path.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lpc_path.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# The partition's budgets, derived from the top's in the plan (Port budgets).

# The top's drive tree registers at the partition's south pins
[[timing.port]]
name = "drv_*"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's interface registers above the north pins
[[timing.port]]
name = "err_*"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's interface registers above the north pins
[[timing.port]]
name = "upd_*"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The control tree's last stage
[[timing.port]]
name = "blk_*"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The control tree's last stage
[[timing.port]]
name = "bist_*"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's 3.6 ns feedback budget, port buffer and wire
[[timing.port]]
name = "fb_*"
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 30

# The previous ring node, with the wire between partitions
[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 11.5]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's interface registers above the north pins
[[timing.port]]
name = "afb_*"
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's interface registers above the north pins
[[timing.port]]
name = "grad_*"
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The top's 3.3 ns output budget, wire and port buffer
[[timing.port]]
name = "cor_*"
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 30

# The next ring node or the top's ring_out pins
[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 30

# Released resets from the control tree, in the modes where they are timed
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 1.3]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 1.3]
driver = "sg13g2_buf_4"
load_ff = 30

# Scan ports are joined to the top's scan ports by buffers alone
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 30

# Clocks, resets in shift mode and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30
