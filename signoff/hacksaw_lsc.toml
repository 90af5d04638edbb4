include = ["signoff/hacksaw_lsc.limits.toml", "signoff/hacksaw_lsc.common.toml"]
design = "designs/hacksaw_lsc.json"
patience = 3

[vars]
models = "sim"

[files]
synth = "build/top/synth/hacksaw_lsc.v"
def = "build/top/final.def"
gds = "build/top/final.gds"
