include = ["signoff/whitefish_rbin.limits.toml", "signoff/whitefish_rbin.common.toml", "signoff/whitefish_rbin.power.toml"]
design = "design.json"

[vars]
layout = "build/flow/results"
stage = "6_final"

[files]
synth = "build/synth/whitefish_rbin.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# core_rst_n arrival at 800 MHz (the reset budgets are in the common part)
[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

