include = "signoff/lpc_top.limits.toml"
design = "design.json"

[files]
synth = "build/lpc_top/synth/lpc_top.v"
def = "build/lpc_top/final/lpc_top.def"
gds = "build/lpc_top/final/lpc_top.gds"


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
lef = "build/lpc_path/final/lpc_path.lef"
gds = "build/lpc_path/final/lpc_path.gds"
lib = { slow = "build/lpc_path/final/lpc_path_slow.lib", typical = "build/lpc_path/final/lpc_path_typ.lib", fast = "build/lpc_path/final/lpc_path_fast.lib" }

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
