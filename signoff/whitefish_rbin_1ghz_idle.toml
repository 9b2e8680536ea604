include = ["signoff/whitefish_rbin_1ghz.limits.toml", "signoff/whitefish_rbin.common.toml", "signoff/whitefish_rbin.power.toml"]
design = "designs/whitefish_rbin_1ghz_idle.json"

[vars]
layout = "build/1ghz_idle/eco/results"
stage = "6_final"
kit = "build/1ghz/kit"

# the patched RTL synthesized on the updated kit is the reference of the revised netlist
[files]
synth = "build/1ghz_idle/synth/whitefish_rbin.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# core_rst_n arrival of the grade, 170 ps in the functional mode, as on the released grade
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.17]

[[timing.port]]
name = ["core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.3]

# every corner with the kit update's extraction rules, as on the released grade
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

[[crossing]]
scheme = "synchroniser"
from = ["u_idle.core_idle"]
modes = ["func"]
reason = "STATUS.IDLE is one core_clk register that a two-flop synchronizer takes into hclk; a read in the lag may return either value, as the interface description states"

# The revised level keeps the released level's ports, pins, pin order, outline, placement and clock
# tree. Only the cells that the change adds and the start cells that it leaves without loads may
# differ, and the new registers are the only new clock sinks.
[frozen]
start = "build/1ghz/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_7090_", "_7091_", "_7108_", "u_ctu._528_", "u_ctu._529_",
          "u_dist.tu_started$_SDFF_PP0_", "u_merger.last_word_shown$_SDFF_PP0_", "u_merger.ready_seen$_DFF_P_",
          "u_ctu.hold_seen$_SDFF_PP1_", "u_idle.*", "u_idle_sync.*",
          "gen_engine*.u_engine.u_packer.gen_slot*0*.slot*"]
reason = "a functional ECO on the released routed database: new cells go into free sites with every start cell locked, and the new registers hang on existing clock leaves; start cells are unlocked again afterwards; the excepted cells are the gates of the old ahb_hrdata[0] and ahb_hrdata[3] cones and of the old snapshot-pending input that the new cones leave without loads, the fourteen new registers, the clock tree's only new sinks, and the packers' slot 0 registers, which keep their places and clock leaves but take the names that synthesis of the patched RTL gives them"
