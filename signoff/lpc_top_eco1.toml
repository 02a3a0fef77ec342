include = ["signoff/lpc_top.limits.toml", "signoff/grade_138/lpc_top.toml", "signoff/common/lpc_top.toml"]
design = "designs/lpc_top_eco1.json"

[vars]
final = "build/lpc_top_eco1/final"
partition = "build/lpc_path_eco1/final"
partition_run = "lpc_path_eco1"

[files]
synth = "build/lpc_top/synth/lpc_top.v"
def = "$final/lpc_top.def"
gds = "$final/lpc_top.gds"

# THE TOP'S OWN LAYOUT
# ECO 1 changes only the partition, so the top's own netlist, cells and
# every layer of its own stay as in the base.
[frozen]
start = "build/lpc_top_eco1/frozen/lpc_top_base.odb"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 changes the partition alone; the top takes its views and GDS and keeps its own layout whole"
