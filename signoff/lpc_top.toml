include = ["signoff/lpc_top.limits.toml", "signoff/grade_138/lpc_top.toml", "signoff/common/lpc_top.toml"]
design = "design.json"

[vars]
final = "build/lpc_top/final"
partition = "build/lpc_path/final"
partition_run = "lpc_path"

[files]
synth = "build/lpc_top/synth/lpc_top.v"
def = "$final/lpc_top.def"
gds = "$final/lpc_top.gds"
