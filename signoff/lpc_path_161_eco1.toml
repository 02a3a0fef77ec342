include = ["signoff/lpc_path_161.limits.toml", "signoff/grade_161/lpc_path.toml", "signoff/common/lpc_path.toml"]
design = "designs/lpc_path_161_eco1.json"

[vars]
final = "build/lpc_path_eco1/final"

[files]
synth = "build/lpc_path_eco1/synth/lpc_path.v"
def = "$final/lpc_path.def"
gds = "$final/lpc_path.gds"

# METAL-ONLY CHANGE
# ECO 1 rewires spare cells of the base in Metal1 to Metal5 and their vias.
[frozen]
start = "build/lpc_path/final/lpc_path.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "ECO 1 is a metal-only change on the base's spare cells: every cell, fill and place stays, and so do the supply's TopMetal1 straps, their vias to Metal5, the pins and the outline"
