include = "signoff/lpc_top.limits.toml"
design = "design.json"

[vars]
final = "build/lpc_top/final"
partition = "build/lpc_path/final"

[files]
synth = "build/lpc_top/synth/lpc_top.v"
def = "$final/lpc_top.def"
gds = "$final/lpc_top.gds"


# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the scan outputs low, and the clock gates that synthesis adds take scan_en at their test pins"

[[mode]]
name = "func"
sdc = ["constraints/lpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lpc_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# HARDENED PARTITION
[[macro]]
name = "lpc_path"
lef = "$partition/lpc_path.lef"
gds = "$partition/lpc_path.gds"
lib = { slow = "$partition/lpc_path_slow.lib", typical = "$partition/lpc_path_typ.lib", fast = "$partition/lpc_path_fast.lib" }

# Scan shift keeps the functional port budgets at the shift period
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

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# PORT BUDGETS
# Scan ports get a quarter of their clock's period in every mode.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# CROSSINGS
# Node 0's request and acknowledge cross through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_node0.acknowledge", "u_node0.request"]
reason = "request and acknowledge levels of node 0's handshake"

# Both reset ports are asynchronous and enter through the control tree's synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctrl_tree.u_rst_sync.caught", "u_ctrl_tree.u_rst_sync.meta", "u_ctrl_tree.u_rst_sync.released", "u_ctrl_tree.rst_stage1", "u_ctrl_tree.rst_stage2"]
reason = "the clk domain's reset port clears the synchronizer and the tree at once, and its release passes them on clock edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ctrl_tree.u_ring_rst_sync.caught", "u_ctrl_tree.u_ring_rst_sync.meta", "u_ctrl_tree.u_ring_rst_sync.released", "u_ctrl_tree.ring_stage1", "u_ctrl_tree.ring_stage2"]
reason = "the ring domain's reset port clears the synchronizer and the tree at once, and its release passes them on clock edges"

# Each released reset also reaches the other domain's catch flop in node 0.
[[crossing]]
scheme = "reset"
from = ["u_ctrl_tree.ring_stage2", "u_ctrl_tree.rst_stage2"]
to = ["u_node0.u_clk_reset_sync.caught", "u_node0.u_ring_reset_sync.caught"]
reason = "a domain's released reset, seen by node 0's other side through a catch flop and two stages"

# Inside each partition the released resets reach the ring node's catch flops
# of the other domain. The partition's own crossings check proves that chain,
# which this level sees only as a pin of a hardened block.
[[crossing]]
scheme = "other"
from = ["u_ctrl_tree.rst_stage2"]
to = ["u_path*.rst_n"]
reason = "released clk reset into the partition, whose ring node catches it in two stages; proved at the partition"

[[crossing]]
scheme = "other"
from = ["u_ctrl_tree.ring_stage2"]
to = ["u_path*.ring_rst_n"]
reason = "released ring reset into the partition, whose ring node catches it in two stages; proved at the partition"

# Held words, loaded only by the handshake and stable while the other side samples them
[[crossing]]
scheme = "qualified"
from = ["u_node0.packet"]
to = ["u_node0.req_addr", "u_node0.req_wdata", "u_node0.req_write"]
reason = "address, data and write flag held in the ring-side packet register, sampled under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_node0.error_held", "u_node0.rdata_held"]
to = ["u_node0.packet"]
reason = "read data and error held on the clk side, sampled under the synchronized acknowledge"

# DECKS
# The extra rules run at a release only for blocks of over 10,000 cells.
[decks]
extra_rules = false
