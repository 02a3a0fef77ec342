include = ["signoff/lpc_path_161.limits.toml", "signoff/grade_161/lpc_path.toml", "signoff/common/lpc_path.toml"]
design = "designs/lpc_path_161.json"

[vars]
final = "build/lpc_path/final"

[files]
synth = "build/lpc_path/synth/lpc_path.v"
def = "$final/lpc_path.def"
gds = "$final/lpc_path.gds"
