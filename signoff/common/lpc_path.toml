# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the scan outputs low, and the clock gates that synthesis adds take scan_en at their test pins"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/lpc_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/lpc_sram_model.sv"]

# PORT BUDGETS
# Those of the ring, the resets and the scan ports, the same at both grades.
# The clk groups' budgets scale with the period and are the grade's own.

# The previous ring node, with the wire between partitions
[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 11.5]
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
