include = ["signoff/refx.limits.toml", "signoff/$stepping.toml"]

[vars]
stepping = "a0"

[[mode]]
name = "func"
sdc = ["constraints/refx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/refx_shift.sdc"]

# Scan ports have budgets in both modes, and the functional ports keep one in shift so that no path is untimed.
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "cp*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "cfg*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "axi*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_miss.u_request_fifo.wr_gray", "u_miss.u_request_fifo.rd_gray", "u_miss.u_beat_fifo.wr_gray", "u_miss.u_beat_fifo.rd_gray"]
reason = "Gray pointers of the two crossing FIFOs, each bit through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.third_n", "u_fab_reset.third_n"]
reason = "each domain's synchronized reset, copied into the other domain through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_miss.u_request_fifo.g_word*", "u_miss.u_beat_fifo.g_word*"]
reason = "FIFO words, written before the Gray pointer that makes them visible moves and read once it has crossed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "in shift the chains pass through the reset synchronizers, and the tester holds both resets steady"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop and the chains are stitched after the first placement"

# Supply enters at the chip's bumps, taken as a 50 um grid: three rows on every second M9 strap of each net.
# The points lie on the straps of the present outline and must move with them.
[power]
sources.VDD = [
    ["M9", 9.960, 16.0], ["M9", 9.960, 66.0], ["M9", 9.960, 116.0],
    ["M9", 53.160, 16.0], ["M9", 53.160, 66.0], ["M9", 53.160, 116.0],
    ["M9", 96.360, 16.0], ["M9", 96.360, 66.0], ["M9", 96.360, 116.0],
    ["M9", 139.560, 16.0], ["M9", 139.560, 66.0], ["M9", 139.560, 116.0],
    ["M9", 182.760, 16.0], ["M9", 182.760, 66.0], ["M9", 182.760, 116.0],
    ["M9", 225.960, 16.0], ["M9", 225.960, 66.0], ["M9", 225.960, 116.0],
    ["M9", 269.160, 16.0], ["M9", 269.160, 66.0], ["M9", 269.160, 116.0],
    ["M9", 312.360, 16.0], ["M9", 312.360, 66.0], ["M9", 312.360, 116.0],
    ["M9", 355.560, 16.0], ["M9", 355.560, 66.0], ["M9", 355.560, 116.0],
    ["M9", 398.760, 16.0], ["M9", 398.760, 66.0], ["M9", 398.760, 116.0],
    ["M9", 441.960, 16.0], ["M9", 441.960, 66.0], ["M9", 441.960, 116.0],
]
sources.VSS = [
    ["M9", 7.160, 16.0], ["M9", 7.160, 66.0], ["M9", 7.160, 116.0],
    ["M9", 50.360, 16.0], ["M9", 50.360, 66.0], ["M9", 50.360, 116.0],
    ["M9", 93.560, 16.0], ["M9", 93.560, 66.0], ["M9", 93.560, 116.0],
    ["M9", 136.760, 16.0], ["M9", 136.760, 66.0], ["M9", 136.760, 116.0],
    ["M9", 179.960, 16.0], ["M9", 179.960, 66.0], ["M9", 179.960, 116.0],
    ["M9", 223.160, 16.0], ["M9", 223.160, 66.0], ["M9", 223.160, 116.0],
    ["M9", 266.360, 16.0], ["M9", 266.360, 66.0], ["M9", 266.360, 116.0],
    ["M9", 309.560, 16.0], ["M9", 309.560, 66.0], ["M9", 309.560, 116.0],
    ["M9", 352.760, 16.0], ["M9", 352.760, 66.0], ["M9", 352.760, 116.0],
    ["M9", 395.960, 16.0], ["M9", 395.960, 66.0], ["M9", 395.960, 116.0],
    ["M9", 439.160, 16.0], ["M9", 439.160, 66.0], ["M9", 439.160, 116.0],
]
