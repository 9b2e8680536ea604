kind = "block"
kit = "asap7"
cells = 102000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["q_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ac_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["rc_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram_256x64 = 3.75
macro_mw.fakeram7_64x256 = 6.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_gcoeff_per_s"
min = 4.0

[[goal]]
figure = "bench_q_ready_drops"
max = 0

[[goal]]
figure = "bench_large_small_q_ready_drops"
max = 0

[[goal]]
figure = "bench_long_short_stall_cycles"
max = 0

[[goal]]
figure = "bench_nonzero_pct"
min = 20
max = 30

[[goal]]
figure = "die_area_um2"
min = 51160.0
max = 51160.1
