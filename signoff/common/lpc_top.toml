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

# HARDENED PARTITION
# Both grades judge the same partition GDS, so the partition's run is named
# outright: otherwise the latest run on that GDS is taken, which may be the
# other grade's, with its budgets and its power at the other period.
[[macro]]
name = "lpc_path"
lef = "$partition/lpc_path.lef"
gds = "$partition/lpc_path.gds"
lib = { slow = "$partition/lpc_path_slow.lib", typical = "$partition/lpc_path_typ.lib", fast = "$partition/lpc_path_fast.lib" }
report = "build/signoff/$partition_run/report.json"

# Scan shift keeps the ring's functional port budgets at the shift period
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

# The top is fed at both ends of every TopMetal2 strap, at the west and east
# die edges, where the chip's supply rings meet it (plan, Power).
# BEGIN POWER SOURCES
# Written by flow/power_sources.py from the top's DEF: both ends of every
# horizontal TopMetal2 strap, half a strap width inside the die edge.
[power]
sources.VDD = [
    ["TopMetal2", 3.00, 45.36],
    ["TopMetal2", 3089.16, 45.36],
    ["TopMetal2", 3.00, 95.76],
    ["TopMetal2", 3089.16, 95.76],
    ["TopMetal2", 3.00, 146.16],
    ["TopMetal2", 3089.16, 146.16],
    ["TopMetal2", 3.00, 196.56],
    ["TopMetal2", 3089.16, 196.56],
    ["TopMetal2", 3.00, 246.96],
    ["TopMetal2", 3089.16, 246.96],
    ["TopMetal2", 3.00, 297.36],
    ["TopMetal2", 3089.16, 297.36],
    ["TopMetal2", 3.00, 347.76],
    ["TopMetal2", 3089.16, 347.76],
    ["TopMetal2", 3.00, 398.16],
    ["TopMetal2", 3089.16, 398.16],
    ["TopMetal2", 3.00, 448.56],
    ["TopMetal2", 3089.16, 448.56],
    ["TopMetal2", 3.00, 498.96],
    ["TopMetal2", 3089.16, 498.96],
    ["TopMetal2", 3.00, 549.36],
    ["TopMetal2", 3089.16, 549.36],
    ["TopMetal2", 3.00, 599.76],
    ["TopMetal2", 3089.16, 599.76],
    ["TopMetal2", 3.00, 650.16],
    ["TopMetal2", 3089.16, 650.16],
    ["TopMetal2", 3.00, 700.56],
    ["TopMetal2", 3089.16, 700.56],
    ["TopMetal2", 3.00, 750.96],
    ["TopMetal2", 3089.16, 750.96],
    ["TopMetal2", 3.00, 801.36],
    ["TopMetal2", 3089.16, 801.36],
    ["TopMetal2", 3.00, 851.76],
    ["TopMetal2", 3089.16, 851.76],
    ["TopMetal2", 3.00, 902.16],
    ["TopMetal2", 3089.16, 902.16],
    ["TopMetal2", 3.00, 952.56],
    ["TopMetal2", 3089.16, 952.56],
    ["TopMetal2", 3.00, 1002.96],
    ["TopMetal2", 3089.16, 1002.96],
    ["TopMetal2", 3.00, 1053.36],
    ["TopMetal2", 3089.16, 1053.36],
    ["TopMetal2", 3.00, 1103.76],
    ["TopMetal2", 3089.16, 1103.76],
    ["TopMetal2", 3.00, 1154.16],
    ["TopMetal2", 3089.16, 1154.16],
    ["TopMetal2", 3.00, 1204.56],
    ["TopMetal2", 3089.16, 1204.56],
    ["TopMetal2", 3.00, 1254.96],
    ["TopMetal2", 3089.16, 1254.96],
    ["TopMetal2", 3.00, 1305.36],
    ["TopMetal2", 3089.16, 1305.36],
    ["TopMetal2", 3.00, 1355.76],
    ["TopMetal2", 3089.16, 1355.76],
    ["TopMetal2", 3.00, 1406.16],
    ["TopMetal2", 3089.16, 1406.16],
    ["TopMetal2", 3.00, 1456.56],
    ["TopMetal2", 3089.16, 1456.56],
    ["TopMetal2", 3.00, 1506.96],
    ["TopMetal2", 3089.16, 1506.96],
]
sources.VSS = [
    ["TopMetal2", 3.00, 20.16],
    ["TopMetal2", 3089.16, 20.16],
    ["TopMetal2", 3.00, 70.56],
    ["TopMetal2", 3089.16, 70.56],
    ["TopMetal2", 3.00, 120.96],
    ["TopMetal2", 3089.16, 120.96],
    ["TopMetal2", 3.00, 171.36],
    ["TopMetal2", 3089.16, 171.36],
    ["TopMetal2", 3.00, 221.76],
    ["TopMetal2", 3089.16, 221.76],
    ["TopMetal2", 3.00, 272.16],
    ["TopMetal2", 3089.16, 272.16],
    ["TopMetal2", 3.00, 322.56],
    ["TopMetal2", 3089.16, 322.56],
    ["TopMetal2", 3.00, 372.96],
    ["TopMetal2", 3089.16, 372.96],
    ["TopMetal2", 3.00, 423.36],
    ["TopMetal2", 3089.16, 423.36],
    ["TopMetal2", 3.00, 473.76],
    ["TopMetal2", 3089.16, 473.76],
    ["TopMetal2", 3.00, 524.16],
    ["TopMetal2", 3089.16, 524.16],
    ["TopMetal2", 3.00, 574.56],
    ["TopMetal2", 3089.16, 574.56],
    ["TopMetal2", 3.00, 624.96],
    ["TopMetal2", 3089.16, 624.96],
    ["TopMetal2", 3.00, 675.36],
    ["TopMetal2", 3089.16, 675.36],
    ["TopMetal2", 3.00, 725.76],
    ["TopMetal2", 3089.16, 725.76],
    ["TopMetal2", 3.00, 776.16],
    ["TopMetal2", 3089.16, 776.16],
    ["TopMetal2", 3.00, 826.56],
    ["TopMetal2", 3089.16, 826.56],
    ["TopMetal2", 3.00, 876.96],
    ["TopMetal2", 3089.16, 876.96],
    ["TopMetal2", 3.00, 927.36],
    ["TopMetal2", 3089.16, 927.36],
    ["TopMetal2", 3.00, 977.76],
    ["TopMetal2", 3089.16, 977.76],
    ["TopMetal2", 3.00, 1028.16],
    ["TopMetal2", 3089.16, 1028.16],
    ["TopMetal2", 3.00, 1078.56],
    ["TopMetal2", 3089.16, 1078.56],
    ["TopMetal2", 3.00, 1128.96],
    ["TopMetal2", 3089.16, 1128.96],
    ["TopMetal2", 3.00, 1179.36],
    ["TopMetal2", 3089.16, 1179.36],
    ["TopMetal2", 3.00, 1229.76],
    ["TopMetal2", 3089.16, 1229.76],
    ["TopMetal2", 3.00, 1280.16],
    ["TopMetal2", 3089.16, 1280.16],
    ["TopMetal2", 3.00, 1330.56],
    ["TopMetal2", 3089.16, 1330.56],
    ["TopMetal2", 3.00, 1380.96],
    ["TopMetal2", 3089.16, 1380.96],
    ["TopMetal2", 3.00, 1431.36],
    ["TopMetal2", 3089.16, 1431.36],
    ["TopMetal2", 3.00, 1481.76],
    ["TopMetal2", 3089.16, 1481.76],
    ["TopMetal2", 3.00, 1532.16],
    ["TopMetal2", 3089.16, 1532.16],
]
# END POWER SOURCES
