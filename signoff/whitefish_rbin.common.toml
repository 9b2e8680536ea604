[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Reset budgets. core_rst_n is registered on entry, and it also gates q_ready, ac_valid and
# rc_valid directly, so it must arrive early enough to leave rc_valid its 650 ps output budget;
# that arrival depends on the clock, so each level's configuration gives it. hresetn comes from
# the fabric's reset logic alongside the bus signals and takes the AHB-Lite budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]

# Scan budgets. In the functional mode the scan ports take the quantizer's budget so that the
# stitched chain ends are still timed. The tester owns 40% of the 10 ns shift period on each side.
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# The functional ports keep their functional budgets under the tester clock.
[[timing.port]]
name = ["q_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ac_*"]
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["rc_*"]
modes = ["shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after global placement; with scan_en low the netlist is the functional one"

# Crossings. Both handshakes are the same module: u_cfg_cdc carries CONFIG from hclk to core_clk
# and u_snap_cdc carries the CTU snapshot back.
[[crossing]]
scheme = "reset"
from = ["cross_rst_n"]
modes = ["func"]
reason = "the registered core reset reaches the fabric side only through the two-flop synchronizer behind STATUS.CORE_RESET"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.src_request", "u_cfg_cdc.dst_request", "u_cfg_cdc.u_src_request_sync.q", "u_cfg_cdc.u_dst_request_sync.q",
        "u_snap_cdc.src_request", "u_snap_cdc.dst_request", "u_snap_cdc.u_src_request_sync.q", "u_snap_cdc.u_dst_request_sync.q"]
modes = ["func"]
reason = "each half's reset request, and its echo of the other half's request, is one flop that a two-flop synchronizer takes across"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.src_toggle"]
gated_by = ["u_cfg_cdc.dst_request", "u_cfg_cdc.dst_release", "u_cfg_cdc.u_src_request_sync.q"]
modes = ["func"]
reason = "the event toggle goes through a two-flop synchronizer that the destination half clears while it holds for a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.dst_toggle"]
gated_by = ["u_cfg_cdc.src_request", "u_cfg_cdc.src_release", "u_cfg_cdc.u_dst_request_sync.q"]
modes = ["func"]
reason = "the acknowledge toggle goes through a two-flop synchronizer that the source half clears while it holds for a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_snap_cdc.src_toggle"]
gated_by = ["u_snap_cdc.dst_request", "u_snap_cdc.dst_release", "u_snap_cdc.u_src_request_sync.q"]
modes = ["func"]
reason = "the event toggle goes through a two-flop synchronizer that the destination half clears while it holds for a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_snap_cdc.dst_toggle"]
gated_by = ["u_snap_cdc.src_request", "u_snap_cdc.src_release", "u_snap_cdc.u_dst_request_sync.q"]
modes = ["func"]
reason = "the acknowledge toggle goes through a two-flop synchronizer that the source half clears while it holds for a reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.src_data_q", "u_snap_cdc.src_data_q"]
modes = ["func"]
reason = "the word is held from its toggle until the acknowledge returns, and the destination loads it only on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "with scan_en low the chain ends carry no data that a receiver samples; the shift mode times them on the one tester clock"

# Structure. The AHB-Lite slave decodes word addresses only and treats SEQ like NONSEQ, and
# CONFIG has no field in the other data bits, so these inputs drive nothing.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word addresses only, htrans[1] alone tells a transfer, and CONFIG uses hwdata bits 0 and 7 to 4"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the lockup latch between the hclk flops and the core_clk flops of scan chain 0, which the stitching adds"
