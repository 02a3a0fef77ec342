# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the scan outputs low, and the clock gates that synthesis adds take scan_en at their test pins"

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
model = ["tb/lpc_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/lpc_sram_model.sv"]

# PORT BUDGETS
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

# The previous ring node, with the wire between partitions
[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 11.5]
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
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's test interface carries test_mode, but the reset bypass that it selects sits at the top, after the control tree, so nothing inside the partition reads it"

# CROSSINGS
# The ring node's request and acknowledge cross through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "request and acknowledge levels of the ring node's handshake"

# Each domain learns of the other's reset through a catch flop and two stages.
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.caught"]
reason = "the ring domain's reset, seen by the clk side"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_node.u_clk_reset_sync.caught"]
reason = "the clk domain's reset, seen by the ring side"

# Held words, loaded only by the handshake and stable while the other side samples them
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.packet"]
to = ["u_ring_node.req_addr", "u_ring_node.req_wdata", "u_ring_node.req_write"]
reason = "address, data and write flag held in the ring-side packet register, sampled under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.error_held", "u_ring_node.rdata_held"]
to = ["u_ring_node.packet"]
reason = "read data and error held on the clk side, sampled under the synchronized acknowledge"

# DECKS
# The extra rules run at a release only for blocks of over 10,000 cells.
[decks]
extra_rules = false

# POWER
# Release 1.1 draws at most 85% of release 1.0's 28.8 mW on the workload.
[[goal]]
figure = "power_mw"
max = 24.5
