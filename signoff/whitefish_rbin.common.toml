[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Reset budgets. core_rst_n is registered on entry, and it also gates q_ready, ac_valid and
# rc_valid directly, so it must arrive early enough to leave rc_valid its 650 ps output budget.
# hresetn comes from the fabric's reset logic alongside the bus signals and takes the AHB-Lite
# budget.
[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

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

# IR feed points. They stand for the chip's bumps, one every 50 um in both directions for each
# rail, with the ground bumps moved by 25 um in x, on a lattice that runs on past the die's edges.
# A bump's 16 um pad feeds each M9 strap of its rail that lies wholly under it, over the length
# that it covers, by points one strap width apart (scripts/power_sources.py on the floorplan DEF).
# A single point per bump would crowd the bump's whole current into one square of the thin M9.
[power]
sources.VDD = [
    ["M9", 20.740, 17.800], ["M9", 20.740, 19.400], ["M9", 20.740, 21.000], ["M9", 20.740, 22.600], ["M9", 20.740, 24.200], ["M9", 20.740, 25.800], ["M9", 20.740, 27.400], ["M9", 20.740, 29.000], ["M9", 20.740, 30.600], ["M9", 20.740, 32.200], ["M9", 31.540, 17.800], ["M9", 31.540, 19.400], ["M9", 31.540, 21.000], ["M9", 31.540, 22.600], ["M9", 31.540, 24.200], ["M9", 31.540, 25.800], ["M9", 31.540, 27.400], ["M9", 31.540, 29.000], ["M9", 31.540, 30.600], ["M9", 31.540, 32.200],
    ["M9", 20.740, 67.800], ["M9", 20.740, 69.400], ["M9", 20.740, 71.000], ["M9", 20.740, 72.600], ["M9", 20.740, 74.200], ["M9", 20.740, 75.800], ["M9", 20.740, 77.400], ["M9", 20.740, 79.000], ["M9", 20.740, 80.600], ["M9", 20.740, 82.200], ["M9", 31.540, 67.800], ["M9", 31.540, 69.400], ["M9", 31.540, 71.000], ["M9", 31.540, 72.600], ["M9", 31.540, 74.200], ["M9", 31.540, 75.800], ["M9", 31.540, 77.400], ["M9", 31.540, 79.000], ["M9", 31.540, 80.600], ["M9", 31.540, 82.200],
    ["M9", 20.740, 117.800], ["M9", 20.740, 119.400], ["M9", 20.740, 121.000], ["M9", 20.740, 122.600], ["M9", 20.740, 124.200], ["M9", 20.740, 125.800], ["M9", 20.740, 127.400], ["M9", 20.740, 129.000], ["M9", 20.740, 130.600], ["M9", 20.740, 132.200], ["M9", 31.540, 117.800], ["M9", 31.540, 119.400], ["M9", 31.540, 121.000], ["M9", 31.540, 122.600], ["M9", 31.540, 124.200], ["M9", 31.540, 125.800], ["M9", 31.540, 127.400], ["M9", 31.540, 129.000], ["M9", 31.540, 130.600], ["M9", 31.540, 132.200],
    ["M9", 20.740, 167.815], ["M9", 20.740, 169.415], ["M9", 20.740, 171.014], ["M9", 20.740, 172.615], ["M9", 20.740, 174.215], ["M9", 20.740, 175.815], ["M9", 20.740, 177.415], ["M9", 20.740, 179.014], ["M9", 31.540, 167.815], ["M9", 31.540, 169.415], ["M9", 31.540, 171.014], ["M9", 31.540, 172.615], ["M9", 31.540, 174.215], ["M9", 31.540, 175.815], ["M9", 31.540, 177.415], ["M9", 31.540, 179.014],
    ["M9", 74.740, 17.800], ["M9", 74.740, 19.400], ["M9", 74.740, 21.000], ["M9", 74.740, 22.600], ["M9", 74.740, 24.200], ["M9", 74.740, 25.800], ["M9", 74.740, 27.400], ["M9", 74.740, 29.000], ["M9", 74.740, 30.600], ["M9", 74.740, 32.200],
    ["M9", 74.740, 67.800], ["M9", 74.740, 69.400], ["M9", 74.740, 71.000], ["M9", 74.740, 72.600], ["M9", 74.740, 74.200], ["M9", 74.740, 75.800], ["M9", 74.740, 77.400], ["M9", 74.740, 79.000], ["M9", 74.740, 80.600], ["M9", 74.740, 82.200],
    ["M9", 74.740, 117.800], ["M9", 74.740, 119.400], ["M9", 74.740, 121.000], ["M9", 74.740, 122.600], ["M9", 74.740, 124.200], ["M9", 74.740, 125.800], ["M9", 74.740, 127.400], ["M9", 74.740, 129.000], ["M9", 74.740, 130.600], ["M9", 74.740, 132.200],
    ["M9", 74.740, 167.815], ["M9", 74.740, 169.415], ["M9", 74.740, 171.014], ["M9", 74.740, 172.615], ["M9", 74.740, 174.215], ["M9", 74.740, 175.815], ["M9", 74.740, 177.415], ["M9", 74.740, 179.014],
    ["M9", 117.940, 17.800], ["M9", 117.940, 19.400], ["M9", 117.940, 21.000], ["M9", 117.940, 22.600], ["M9", 117.940, 24.200], ["M9", 117.940, 25.800], ["M9", 117.940, 27.400], ["M9", 117.940, 29.000], ["M9", 117.940, 30.600], ["M9", 117.940, 32.200], ["M9", 128.740, 17.800], ["M9", 128.740, 19.400], ["M9", 128.740, 21.000], ["M9", 128.740, 22.600], ["M9", 128.740, 24.200], ["M9", 128.740, 25.800], ["M9", 128.740, 27.400], ["M9", 128.740, 29.000], ["M9", 128.740, 30.600], ["M9", 128.740, 32.200],
    ["M9", 117.940, 67.800], ["M9", 117.940, 69.400], ["M9", 117.940, 71.000], ["M9", 117.940, 72.600], ["M9", 117.940, 74.200], ["M9", 117.940, 75.800], ["M9", 117.940, 77.400], ["M9", 117.940, 79.000], ["M9", 117.940, 80.600], ["M9", 117.940, 82.200], ["M9", 128.740, 67.800], ["M9", 128.740, 69.400], ["M9", 128.740, 71.000], ["M9", 128.740, 72.600], ["M9", 128.740, 74.200], ["M9", 128.740, 75.800], ["M9", 128.740, 77.400], ["M9", 128.740, 79.000], ["M9", 128.740, 80.600], ["M9", 128.740, 82.200],
    ["M9", 117.940, 117.800], ["M9", 117.940, 119.400], ["M9", 117.940, 121.000], ["M9", 117.940, 122.600], ["M9", 117.940, 124.200], ["M9", 117.940, 125.800], ["M9", 117.940, 127.400], ["M9", 117.940, 129.000], ["M9", 117.940, 130.600], ["M9", 117.940, 132.200], ["M9", 128.740, 117.800], ["M9", 128.740, 119.400], ["M9", 128.740, 121.000], ["M9", 128.740, 122.600], ["M9", 128.740, 124.200], ["M9", 128.740, 125.800], ["M9", 128.740, 127.400], ["M9", 128.740, 129.000], ["M9", 128.740, 130.600], ["M9", 128.740, 132.200],
    ["M9", 117.940, 167.815], ["M9", 117.940, 169.415], ["M9", 117.940, 171.014], ["M9", 117.940, 172.615], ["M9", 117.940, 174.215], ["M9", 117.940, 175.815], ["M9", 117.940, 177.415], ["M9", 117.940, 179.014], ["M9", 128.740, 167.815], ["M9", 128.740, 169.415], ["M9", 128.740, 171.014], ["M9", 128.740, 172.615], ["M9", 128.740, 174.215], ["M9", 128.740, 175.815], ["M9", 128.740, 177.415], ["M9", 128.740, 179.014],
    ["M9", 171.940, 17.800], ["M9", 171.940, 19.400], ["M9", 171.940, 21.000], ["M9", 171.940, 22.600], ["M9", 171.940, 24.200], ["M9", 171.940, 25.800], ["M9", 171.940, 27.400], ["M9", 171.940, 29.000], ["M9", 171.940, 30.600], ["M9", 171.940, 32.200],
    ["M9", 171.940, 67.800], ["M9", 171.940, 69.400], ["M9", 171.940, 71.000], ["M9", 171.940, 72.600], ["M9", 171.940, 74.200], ["M9", 171.940, 75.800], ["M9", 171.940, 77.400], ["M9", 171.940, 79.000], ["M9", 171.940, 80.600], ["M9", 171.940, 82.200],
    ["M9", 225.940, 17.800], ["M9", 225.940, 19.400], ["M9", 225.940, 21.000], ["M9", 225.940, 22.600], ["M9", 225.940, 24.200], ["M9", 225.940, 25.800], ["M9", 225.940, 27.400], ["M9", 225.940, 29.000], ["M9", 225.940, 30.600], ["M9", 225.940, 32.200],
    ["M9", 225.940, 67.800], ["M9", 225.940, 69.400], ["M9", 225.940, 71.000], ["M9", 225.940, 72.600], ["M9", 225.940, 74.200], ["M9", 225.940, 75.800], ["M9", 225.940, 77.400], ["M9", 225.940, 79.000], ["M9", 225.940, 80.600], ["M9", 225.940, 82.200],
    ["M9", 269.140, 17.800], ["M9", 269.140, 19.400], ["M9", 269.140, 21.000], ["M9", 269.140, 22.600], ["M9", 269.140, 24.200], ["M9", 269.140, 25.800], ["M9", 269.140, 27.400], ["M9", 269.140, 29.000], ["M9", 269.140, 30.600], ["M9", 269.140, 32.200],
    ["M9", 269.140, 67.800], ["M9", 269.140, 69.400], ["M9", 269.140, 71.000], ["M9", 269.140, 72.600], ["M9", 269.140, 74.200], ["M9", 269.140, 75.800], ["M9", 269.140, 77.400], ["M9", 269.140, 79.000], ["M9", 269.140, 80.600], ["M9", 269.140, 82.200],
]
sources.VSS = [
    ["M9", 4.540, 17.800], ["M9", 4.540, 19.400], ["M9", 4.540, 21.000], ["M9", 4.540, 22.600], ["M9", 4.540, 24.200], ["M9", 4.540, 25.800], ["M9", 4.540, 27.400], ["M9", 4.540, 29.000], ["M9", 4.540, 30.600], ["M9", 4.540, 32.200],
    ["M9", 4.540, 67.800], ["M9", 4.540, 69.400], ["M9", 4.540, 71.000], ["M9", 4.540, 72.600], ["M9", 4.540, 74.200], ["M9", 4.540, 75.800], ["M9", 4.540, 77.400], ["M9", 4.540, 79.000], ["M9", 4.540, 80.600], ["M9", 4.540, 82.200],
    ["M9", 4.540, 117.800], ["M9", 4.540, 119.400], ["M9", 4.540, 121.000], ["M9", 4.540, 122.600], ["M9", 4.540, 124.200], ["M9", 4.540, 125.800], ["M9", 4.540, 127.400], ["M9", 4.540, 129.000], ["M9", 4.540, 130.600], ["M9", 4.540, 132.200],
    ["M9", 4.540, 167.815], ["M9", 4.540, 169.415], ["M9", 4.540, 171.014], ["M9", 4.540, 172.615], ["M9", 4.540, 174.215], ["M9", 4.540, 175.815], ["M9", 4.540, 177.415], ["M9", 4.540, 179.014],
    ["M9", 47.740, 17.800], ["M9", 47.740, 19.400], ["M9", 47.740, 21.000], ["M9", 47.740, 22.600], ["M9", 47.740, 24.200], ["M9", 47.740, 25.800], ["M9", 47.740, 27.400], ["M9", 47.740, 29.000], ["M9", 47.740, 30.600], ["M9", 47.740, 32.200],
    ["M9", 47.740, 67.800], ["M9", 47.740, 69.400], ["M9", 47.740, 71.000], ["M9", 47.740, 72.600], ["M9", 47.740, 74.200], ["M9", 47.740, 75.800], ["M9", 47.740, 77.400], ["M9", 47.740, 79.000], ["M9", 47.740, 80.600], ["M9", 47.740, 82.200],
    ["M9", 47.740, 117.800], ["M9", 47.740, 119.400], ["M9", 47.740, 121.000], ["M9", 47.740, 122.600], ["M9", 47.740, 124.200], ["M9", 47.740, 125.800], ["M9", 47.740, 127.400], ["M9", 47.740, 129.000], ["M9", 47.740, 130.600], ["M9", 47.740, 132.200],
    ["M9", 47.740, 167.815], ["M9", 47.740, 169.415], ["M9", 47.740, 171.014], ["M9", 47.740, 172.615], ["M9", 47.740, 174.215], ["M9", 47.740, 175.815], ["M9", 47.740, 177.415], ["M9", 47.740, 179.014],
    ["M9", 101.740, 17.800], ["M9", 101.740, 19.400], ["M9", 101.740, 21.000], ["M9", 101.740, 22.600], ["M9", 101.740, 24.200], ["M9", 101.740, 25.800], ["M9", 101.740, 27.400], ["M9", 101.740, 29.000], ["M9", 101.740, 30.600], ["M9", 101.740, 32.200],
    ["M9", 101.740, 67.800], ["M9", 101.740, 69.400], ["M9", 101.740, 71.000], ["M9", 101.740, 72.600], ["M9", 101.740, 74.200], ["M9", 101.740, 75.800], ["M9", 101.740, 77.400], ["M9", 101.740, 79.000], ["M9", 101.740, 80.600], ["M9", 101.740, 82.200],
    ["M9", 101.740, 117.800], ["M9", 101.740, 119.400], ["M9", 101.740, 121.000], ["M9", 101.740, 122.600], ["M9", 101.740, 124.200], ["M9", 101.740, 125.800], ["M9", 101.740, 127.400], ["M9", 101.740, 129.000], ["M9", 101.740, 130.600], ["M9", 101.740, 132.200],
    ["M9", 101.740, 167.815], ["M9", 101.740, 169.415], ["M9", 101.740, 171.014], ["M9", 101.740, 172.615], ["M9", 101.740, 174.215], ["M9", 101.740, 175.815], ["M9", 101.740, 177.415], ["M9", 101.740, 179.014],
    ["M9", 144.940, 17.800], ["M9", 144.940, 19.400], ["M9", 144.940, 21.000], ["M9", 144.940, 22.600], ["M9", 144.940, 24.200], ["M9", 144.940, 25.800], ["M9", 144.940, 27.400], ["M9", 144.940, 29.000], ["M9", 144.940, 30.600], ["M9", 144.940, 32.200], ["M9", 155.740, 17.800], ["M9", 155.740, 19.400], ["M9", 155.740, 21.000], ["M9", 155.740, 22.600], ["M9", 155.740, 24.200], ["M9", 155.740, 25.800], ["M9", 155.740, 27.400], ["M9", 155.740, 29.000], ["M9", 155.740, 30.600], ["M9", 155.740, 32.200],
    ["M9", 144.940, 67.800], ["M9", 144.940, 69.400], ["M9", 144.940, 71.000], ["M9", 144.940, 72.600], ["M9", 144.940, 74.200], ["M9", 144.940, 75.800], ["M9", 144.940, 77.400], ["M9", 144.940, 79.000], ["M9", 144.940, 80.600], ["M9", 144.940, 82.200], ["M9", 155.740, 67.800], ["M9", 155.740, 69.400], ["M9", 155.740, 71.000], ["M9", 155.740, 72.600], ["M9", 155.740, 74.200], ["M9", 155.740, 75.800], ["M9", 155.740, 77.400], ["M9", 155.740, 79.000], ["M9", 155.740, 80.600], ["M9", 155.740, 82.200],
    ["M9", 144.940, 117.800], ["M9", 144.940, 119.400], ["M9", 144.940, 121.000], ["M9", 144.940, 122.600], ["M9", 144.940, 124.200], ["M9", 144.940, 125.800], ["M9", 144.940, 127.400], ["M9", 144.940, 129.000], ["M9", 144.940, 130.600], ["M9", 144.940, 132.200], ["M9", 155.740, 117.800], ["M9", 155.740, 119.400], ["M9", 155.740, 121.000], ["M9", 155.740, 122.600], ["M9", 155.740, 124.200], ["M9", 155.740, 125.800], ["M9", 155.740, 127.400], ["M9", 155.740, 129.000], ["M9", 155.740, 130.600], ["M9", 155.740, 132.200],
    ["M9", 144.940, 167.815], ["M9", 144.940, 169.415], ["M9", 144.940, 171.014], ["M9", 144.940, 172.615], ["M9", 144.940, 174.215], ["M9", 144.940, 175.815], ["M9", 144.940, 177.415], ["M9", 144.940, 179.014], ["M9", 155.740, 167.815], ["M9", 155.740, 169.415], ["M9", 155.740, 171.014], ["M9", 155.740, 172.615], ["M9", 155.740, 174.215], ["M9", 155.740, 175.815], ["M9", 155.740, 177.415], ["M9", 155.740, 179.014],
    ["M9", 198.940, 17.800], ["M9", 198.940, 19.400], ["M9", 198.940, 21.000], ["M9", 198.940, 22.600], ["M9", 198.940, 24.200], ["M9", 198.940, 25.800], ["M9", 198.940, 27.400], ["M9", 198.940, 29.000], ["M9", 198.940, 30.600], ["M9", 198.940, 32.200],
    ["M9", 198.940, 67.800], ["M9", 198.940, 69.400], ["M9", 198.940, 71.000], ["M9", 198.940, 72.600], ["M9", 198.940, 74.200], ["M9", 198.940, 75.800], ["M9", 198.940, 77.400], ["M9", 198.940, 79.000], ["M9", 198.940, 80.600], ["M9", 198.940, 82.200],
    ["M9", 252.940, 17.800], ["M9", 252.940, 19.400], ["M9", 252.940, 21.000], ["M9", 252.940, 22.600], ["M9", 252.940, 24.200], ["M9", 252.940, 25.800], ["M9", 252.940, 27.400], ["M9", 252.940, 29.000], ["M9", 252.940, 30.600], ["M9", 252.940, 32.200],
    ["M9", 252.940, 67.800], ["M9", 252.940, 69.400], ["M9", 252.940, 71.000], ["M9", 252.940, 72.600], ["M9", 252.940, 74.200], ["M9", 252.940, 75.800], ["M9", 252.940, 77.400], ["M9", 252.940, 79.000], ["M9", 252.940, 80.600], ["M9", 252.940, 82.200],
]
