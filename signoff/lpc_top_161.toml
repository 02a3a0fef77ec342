include = ["signoff/lpc_top_161.limits.toml", "signoff/grade_161/lpc_top.toml", "signoff/common/lpc_top.toml"]
design = "designs/lpc_top_161.json"

[vars]
final = "build/lpc_top/final"
partition = "build/lpc_path/final"
partition_run = "lpc_path_161"

[files]
synth = "build/lpc_top/synth/lpc_top.v"
def = "$final/lpc_top.def"
gds = "$final/lpc_top.gds"
