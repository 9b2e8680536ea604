include = ["signoff/whitefish_rbin.limits.toml", "signoff/whitefish_rbin.common.toml", "signoff/whitefish_rbin.power.toml"]
design = "design.json"

[vars]
layout = "build/flow/results"
stage = "6_final"

[files]
synth = "build/synth/whitefish_rbin.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

