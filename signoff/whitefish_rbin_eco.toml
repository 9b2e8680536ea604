include = ["signoff/whitefish_rbin.limits.toml", "signoff/whitefish_rbin.common.toml", "signoff/whitefish_rbin.power.toml"]
design = "design.json"

[vars]
layout = "build/eco/results"
stage = "6_final"
kit = "build/eco/kit"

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

# The kit update raises wire capacitance by 12% on M1 to M3 and 7% on M4 to M7, so every corner
# is extracted with the run-time copy of the rules that eco/kit_update.py writes.
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
reason = "the ECO may only swap, resize and buffer cells and reroute their nets; ports, pins, their order, the outline, the clock tree and the places of the signed-off cells stay as signed off"
