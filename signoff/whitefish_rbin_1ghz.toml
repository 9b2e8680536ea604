include = ["signoff/whitefish_rbin_1ghz.limits.toml", "signoff/whitefish_rbin.common.toml", "signoff/whitefish_rbin.power.toml"]
design = "designs/whitefish_rbin_1ghz.json"

[vars]
layout = "build/1ghz/flow/results"
stage = "6_final"
kit = "build/1ghz/kit"

[files]
synth = "build/1ghz/synth/whitefish_rbin.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

# core_rst_n arrival of the grade. The output budgets keep their absolute values at 1.0 ns, so
# the reset must arrive by 170 ps to leave the gated rc_valid its 650 ps. The shift mode keeps
# the 800 MHz arrival, under its 10 ns tester clock.
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.17]

[[timing.port]]
name = ["core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.3]

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The grade is built on the updated kit, so every corner is extracted with the run-time copy of
# the rules, with wire capacitance raised by 12% on M1 to M3 and 7% on M4 to M7, that
# eco/kit_update.py writes.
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

# A drop-in for the released block: the grade keeps the released ECO level's ports, pins, pin
# order and outline.
[frozen]
start = "build/eco/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces the released block in the same place of the chip, so its ports, pin shapes, pin order and L outline are those of release 1.1's ECO level"
