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

# POWER
# The top is fed at both ends of every TopMetal2 strap, at the west and east
# die edges, where the chip's supply rings meet it (plan, Power).
[power]
sources.VDD = [
    ["TopMetal2", 3.0, 45.36],
    ["TopMetal2", 3134.76, 45.36],
    ["TopMetal2", 3.0, 95.76],
    ["TopMetal2", 3134.76, 95.76],
    ["TopMetal2", 3.0, 146.16],
    ["TopMetal2", 3134.76, 146.16],
    ["TopMetal2", 3.0, 196.56],
    ["TopMetal2", 3134.76, 196.56],
    ["TopMetal2", 3.0, 246.96],
    ["TopMetal2", 3134.76, 246.96],
    ["TopMetal2", 3.0, 297.36],
    ["TopMetal2", 3134.76, 297.36],
    ["TopMetal2", 3.0, 347.76],
    ["TopMetal2", 3134.76, 347.76],
    ["TopMetal2", 3.0, 398.16],
    ["TopMetal2", 3134.76, 398.16],
    ["TopMetal2", 3.0, 448.56],
    ["TopMetal2", 3134.76, 448.56],
    ["TopMetal2", 3.0, 498.96],
    ["TopMetal2", 3134.76, 498.96],
    ["TopMetal2", 3.0, 549.36],
    ["TopMetal2", 3134.76, 549.36],
    ["TopMetal2", 3.0, 599.76],
    ["TopMetal2", 3134.76, 599.76],
    ["TopMetal2", 3.0, 650.16],
    ["TopMetal2", 3134.76, 650.16],
    ["TopMetal2", 3.0, 700.56],
    ["TopMetal2", 3134.76, 700.56],
    ["TopMetal2", 3.0, 750.96],
    ["TopMetal2", 3134.76, 750.96],
    ["TopMetal2", 3.0, 801.36],
    ["TopMetal2", 3134.76, 801.36],
    ["TopMetal2", 3.0, 851.76],
    ["TopMetal2", 3134.76, 851.76],
    ["TopMetal2", 3.0, 902.16],
    ["TopMetal2", 3134.76, 902.16],
    ["TopMetal2", 3.0, 952.56],
    ["TopMetal2", 3134.76, 952.56],
    ["TopMetal2", 3.0, 1002.96],
    ["TopMetal2", 3134.76, 1002.96],
    ["TopMetal2", 3.0, 1053.36],
    ["TopMetal2", 3134.76, 1053.36],
    ["TopMetal2", 3.0, 1103.76],
    ["TopMetal2", 3134.76, 1103.76],
    ["TopMetal2", 3.0, 1154.16],
    ["TopMetal2", 3134.76, 1154.16],
    ["TopMetal2", 3.0, 1204.56],
    ["TopMetal2", 3134.76, 1204.56],
    ["TopMetal2", 3.0, 1254.96],
    ["TopMetal2", 3134.76, 1254.96],
    ["TopMetal2", 3.0, 1305.36],
    ["TopMetal2", 3134.76, 1305.36],
    ["TopMetal2", 3.0, 1355.76],
    ["TopMetal2", 3134.76, 1355.76],
    ["TopMetal2", 3.0, 1406.16],
    ["TopMetal2", 3134.76, 1406.16],
    ["TopMetal2", 3.0, 1456.56],
    ["TopMetal2", 3134.76, 1456.56],
    ["TopMetal2", 3.0, 1506.96],
    ["TopMetal2", 3134.76, 1506.96],
    ["TopMetal2", 3.0, 1557.36],
    ["TopMetal2", 3134.76, 1557.36],
]
sources.VSS = [
    ["TopMetal2", 3.0, 20.16],
    ["TopMetal2", 3134.76, 20.16],
    ["TopMetal2", 3.0, 70.56],
    ["TopMetal2", 3134.76, 70.56],
    ["TopMetal2", 3.0, 120.96],
    ["TopMetal2", 3134.76, 120.96],
    ["TopMetal2", 3.0, 171.36],
    ["TopMetal2", 3134.76, 171.36],
    ["TopMetal2", 3.0, 221.76],
    ["TopMetal2", 3134.76, 221.76],
    ["TopMetal2", 3.0, 272.16],
    ["TopMetal2", 3134.76, 272.16],
    ["TopMetal2", 3.0, 322.56],
    ["TopMetal2", 3134.76, 322.56],
    ["TopMetal2", 3.0, 372.96],
    ["TopMetal2", 3134.76, 372.96],
    ["TopMetal2", 3.0, 423.36],
    ["TopMetal2", 3134.76, 423.36],
    ["TopMetal2", 3.0, 473.76],
    ["TopMetal2", 3134.76, 473.76],
    ["TopMetal2", 3.0, 524.16],
    ["TopMetal2", 3134.76, 524.16],
    ["TopMetal2", 3.0, 574.56],
    ["TopMetal2", 3134.76, 574.56],
    ["TopMetal2", 3.0, 624.96],
    ["TopMetal2", 3134.76, 624.96],
    ["TopMetal2", 3.0, 675.36],
    ["TopMetal2", 3134.76, 675.36],
    ["TopMetal2", 3.0, 725.76],
    ["TopMetal2", 3134.76, 725.76],
    ["TopMetal2", 3.0, 776.16],
    ["TopMetal2", 3134.76, 776.16],
    ["TopMetal2", 3.0, 826.56],
    ["TopMetal2", 3134.76, 826.56],
    ["TopMetal2", 3.0, 876.96],
    ["TopMetal2", 3134.76, 876.96],
    ["TopMetal2", 3.0, 927.36],
    ["TopMetal2", 3134.76, 927.36],
    ["TopMetal2", 3.0, 977.76],
    ["TopMetal2", 3134.76, 977.76],
    ["TopMetal2", 3.0, 1028.16],
    ["TopMetal2", 3134.76, 1028.16],
    ["TopMetal2", 3.0, 1078.56],
    ["TopMetal2", 3134.76, 1078.56],
    ["TopMetal2", 3.0, 1128.96],
    ["TopMetal2", 3134.76, 1128.96],
    ["TopMetal2", 3.0, 1179.36],
    ["TopMetal2", 3134.76, 1179.36],
    ["TopMetal2", 3.0, 1229.76],
    ["TopMetal2", 3134.76, 1229.76],
    ["TopMetal2", 3.0, 1280.16],
    ["TopMetal2", 3134.76, 1280.16],
    ["TopMetal2", 3.0, 1330.56],
    ["TopMetal2", 3134.76, 1330.56],
    ["TopMetal2", 3.0, 1380.96],
    ["TopMetal2", 3134.76, 1380.96],
    ["TopMetal2", 3.0, 1431.36],
    ["TopMetal2", 3134.76, 1431.36],
    ["TopMetal2", 3.0, 1481.76],
    ["TopMetal2", 3134.76, 1481.76],
    ["TopMetal2", 3.0, 1532.16],
    ["TopMetal2", 3134.76, 1532.16],
]
