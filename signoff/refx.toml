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

[[allow]]
what = "constant_output"
names = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arburst[0]", "axi_arburst[1]",
    "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
    "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "cp0_job_data[12]", "cp0_job_data[13]", "cp0_job_data[14]", "cp0_job_data[15]", "cp0_job_data[16]",
    "cp0_job_data[17]", "cp0_job_data[18]", "cp0_job_data[19]", "cp0_job_data[20]", "cp0_job_data[21]", "cp0_job_data[22]", "cp0_job_data[23]", "cp0_job_data[24]",
    "cp0_job_data[25]", "cp0_job_data[26]", "cp0_job_data[27]", "cp0_job_data[28]", "cp0_job_data[29]", "cp0_job_data[30]", "cp0_job_data[31]", "cp0_job_data[32]",
    "cp0_job_data[33]", "cp0_job_data[34]", "cp0_job_data[35]", "cp0_job_data[36]", "cp0_job_data[37]", "cp0_job_data[38]", "cp0_job_data[39]", "cp0_job_data[40]",
    "cp0_job_data[41]", "cp0_job_data[42]", "cp0_job_data[43]", "cp0_job_data[44]", "cp0_job_data[45]", "cp0_job_data[46]", "cp0_job_data[47]", "cp0_job_data[48]",
    "cp0_job_data[49]", "cp0_job_data[50]", "cp0_job_data[51]", "cp0_job_data[52]", "cp0_job_data[53]", "cp0_job_data[54]", "cp0_job_data[55]", "cp0_job_data[56]",
    "cp0_job_data[57]", "cp0_job_data[58]", "cp0_job_data[59]", "cp0_job_data[60]", "cp0_job_data[61]", "cp0_job_data[62]", "cp0_job_data[63]", "cp1_job_data[12]",
    "cp1_job_data[13]", "cp1_job_data[14]", "cp1_job_data[15]", "cp1_job_data[16]", "cp1_job_data[17]", "cp1_job_data[18]", "cp1_job_data[19]", "cp1_job_data[20]",
    "cp1_job_data[21]", "cp1_job_data[22]", "cp1_job_data[23]", "cp1_job_data[24]", "cp1_job_data[25]", "cp1_job_data[26]", "cp1_job_data[27]", "cp1_job_data[28]",
    "cp1_job_data[29]", "cp1_job_data[30]", "cp1_job_data[31]", "cp1_job_data[32]", "cp1_job_data[33]", "cp1_job_data[34]", "cp1_job_data[35]", "cp1_job_data[36]",
    "cp1_job_data[37]", "cp1_job_data[38]", "cp1_job_data[39]", "cp1_job_data[40]", "cp1_job_data[41]", "cp1_job_data[42]", "cp1_job_data[43]", "cp1_job_data[44]",
    "cp1_job_data[45]", "cp1_job_data[46]", "cp1_job_data[47]", "cp1_job_data[48]", "cp1_job_data[49]", "cp1_job_data[50]", "cp1_job_data[51]", "cp1_job_data[52]",
    "cp1_job_data[53]", "cp1_job_data[54]", "cp1_job_data[55]", "cp1_job_data[56]", "cp1_job_data[57]", "cp1_job_data[58]", "cp1_job_data[59]", "cp1_job_data[60]",
    "cp1_job_data[61]", "cp1_job_data[62]", "cp1_job_data[63]", "cp2_job_data[12]", "cp2_job_data[13]", "cp2_job_data[14]", "cp2_job_data[15]", "cp2_job_data[16]",
    "cp2_job_data[17]", "cp2_job_data[18]", "cp2_job_data[19]", "cp2_job_data[20]", "cp2_job_data[21]", "cp2_job_data[22]", "cp2_job_data[23]", "cp2_job_data[24]",
    "cp2_job_data[25]", "cp2_job_data[26]", "cp2_job_data[27]", "cp2_job_data[28]", "cp2_job_data[29]", "cp2_job_data[30]", "cp2_job_data[31]", "cp2_job_data[32]",
    "cp2_job_data[33]", "cp2_job_data[34]", "cp2_job_data[35]", "cp2_job_data[36]", "cp2_job_data[37]", "cp2_job_data[38]", "cp2_job_data[39]", "cp2_job_data[40]",
    "cp2_job_data[41]", "cp2_job_data[42]", "cp2_job_data[43]", "cp2_job_data[44]", "cp2_job_data[45]", "cp2_job_data[46]", "cp2_job_data[47]", "cp2_job_data[48]",
    "cp2_job_data[49]", "cp2_job_data[50]", "cp2_job_data[51]", "cp2_job_data[52]", "cp2_job_data[53]", "cp2_job_data[54]", "cp2_job_data[55]", "cp2_job_data[56]",
    "cp2_job_data[57]", "cp2_job_data[58]", "cp2_job_data[59]", "cp2_job_data[60]", "cp2_job_data[61]", "cp2_job_data[62]", "cp2_job_data[63]", "cp3_job_data[12]",
    "cp3_job_data[13]", "cp3_job_data[14]", "cp3_job_data[15]", "cp3_job_data[16]", "cp3_job_data[17]", "cp3_job_data[18]", "cp3_job_data[19]", "cp3_job_data[20]",
    "cp3_job_data[21]", "cp3_job_data[22]", "cp3_job_data[23]", "cp3_job_data[24]", "cp3_job_data[25]", "cp3_job_data[26]", "cp3_job_data[27]", "cp3_job_data[28]",
    "cp3_job_data[29]", "cp3_job_data[30]", "cp3_job_data[31]", "cp3_job_data[32]", "cp3_job_data[33]", "cp3_job_data[34]", "cp3_job_data[35]", "cp3_job_data[36]",
    "cp3_job_data[37]", "cp3_job_data[38]", "cp3_job_data[39]", "cp3_job_data[40]", "cp3_job_data[41]", "cp3_job_data[42]", "cp3_job_data[43]", "cp3_job_data[44]",
    "cp3_job_data[45]", "cp3_job_data[46]", "cp3_job_data[47]", "cp3_job_data[48]", "cp3_job_data[49]", "cp3_job_data[50]", "cp3_job_data[51]", "cp3_job_data[52]",
    "cp3_job_data[53]", "cp3_job_data[54]", "cp3_job_data[55]", "cp3_job_data[56]", "cp3_job_data[57]", "cp3_job_data[58]", "cp3_job_data[59]", "cp3_job_data[60]",
    "cp3_job_data[61]", "cp3_job_data[62]", "cp3_job_data[63]",
]
reason = "fixed fields: reserved job bits read zero, every AXI read is a two-beat INCR burst of 32-byte beats, and pair addresses are 64-byte aligned"

[[allow]]
what = "unread_input"
names = [
    "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[92]", "cfg_data[93]",
    "cfg_data[94]", "cfg_data[106]", "cfg_data[107]", "cfg_data[108]", "cfg_data[109]", "cfg_data[110]", "cfg_data[111]", "cfg_keep[0]",
    "cfg_keep[1]", "cfg_keep[2]", "cfg_keep[3]", "cfg_keep[4]", "cfg_keep[5]", "cfg_keep[8]", "cfg_keep[9]", "cfg_keep[10]",
    "cfg_keep[11]", "cfg_keep[12]", "cfg_keep[13]", "cfg_keep[14]", "cp0_req_data[36]", "cp0_req_data[37]", "cp0_req_data[38]", "cp0_req_data[39]",
    "cp0_req_data[40]", "cp0_req_data[41]", "cp0_req_data[42]", "cp0_req_data[43]", "cp0_req_data[44]", "cp0_req_data[45]", "cp0_req_data[46]", "cp0_req_data[47]",
    "cp0_wr_addr[27]", "cp0_wr_addr[28]", "cp0_wr_addr[29]", "cp0_wr_addr[30]", "cp0_wr_addr[31]", "cp1_req_data[36]", "cp1_req_data[37]", "cp1_req_data[38]",
    "cp1_req_data[39]", "cp1_req_data[40]", "cp1_req_data[41]", "cp1_req_data[42]", "cp1_req_data[43]", "cp1_req_data[44]", "cp1_req_data[45]", "cp1_req_data[46]",
    "cp1_req_data[47]", "cp1_wr_addr[27]", "cp1_wr_addr[28]", "cp1_wr_addr[29]", "cp1_wr_addr[30]", "cp1_wr_addr[31]", "cp2_req_data[36]", "cp2_req_data[37]",
    "cp2_req_data[38]", "cp2_req_data[39]", "cp2_req_data[40]", "cp2_req_data[41]", "cp2_req_data[42]", "cp2_req_data[43]", "cp2_req_data[44]", "cp2_req_data[45]",
    "cp2_req_data[46]", "cp2_req_data[47]", "cp2_wr_addr[27]", "cp2_wr_addr[28]", "cp2_wr_addr[29]", "cp2_wr_addr[30]", "cp2_wr_addr[31]", "cp3_req_data[36]",
    "cp3_req_data[37]", "cp3_req_data[38]", "cp3_req_data[39]", "cp3_req_data[40]", "cp3_req_data[41]", "cp3_req_data[42]", "cp3_req_data[43]", "cp3_req_data[44]",
    "cp3_req_data[45]", "cp3_req_data[46]", "cp3_req_data[47]", "cp3_wr_addr[27]", "cp3_wr_addr[28]", "cp3_wr_addr[29]", "cp3_wr_addr[30]", "cp3_wr_addr[31]",
]
reason = "reserved request and write-address bits, and configuration bytes and keep bits that no packet field uses (reserved header bytes, the unused bits of references, strides and 64-byte aligned bases), which the interface says are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop and the chains are stitched after the first placement"

# Supply enters at the chip's bumps: a 50 um grid for each net, VSS half a pitch east of VDD, with 16 um pads.
# Each pad feeds every M9 strap of its net that lies wholly under it, at points 3.6 um apart along the strap.
# flow/bump_sources.py writes this table from the power stage's DEF: run it again whenever the outline or the
# M9 straps move.
[power]
sources.VDD = [
    ["M9", 9.960, 9.760], ["M9", 9.960, 13.360], ["M9", 9.960, 16.960],
    ["M9", 9.960, 20.560], ["M9", 9.960, 24.160], ["M9", 9.960, 59.760],
    ["M9", 9.960, 63.360], ["M9", 9.960, 66.960], ["M9", 9.960, 70.560],
    ["M9", 9.960, 74.160], ["M9", 9.960, 109.760], ["M9", 9.960, 113.360],
    ["M9", 9.960, 116.960], ["M9", 9.960, 120.560], ["M9", 9.960, 124.160],
    ["M9", 63.960, 9.760], ["M9", 63.960, 13.360], ["M9", 63.960, 16.960],
    ["M9", 63.960, 20.560], ["M9", 63.960, 24.160], ["M9", 63.960, 59.760],
    ["M9", 63.960, 63.360], ["M9", 63.960, 66.960], ["M9", 63.960, 70.560],
    ["M9", 63.960, 74.160], ["M9", 63.960, 109.760], ["M9", 63.960, 113.360],
    ["M9", 63.960, 116.960], ["M9", 63.960, 120.560], ["M9", 63.960, 124.160],
    ["M9", 107.160, 9.760], ["M9", 107.160, 13.360], ["M9", 107.160, 16.960],
    ["M9", 107.160, 20.560], ["M9", 107.160, 24.160], ["M9", 107.160, 59.760],
    ["M9", 107.160, 63.360], ["M9", 107.160, 66.960], ["M9", 107.160, 70.560],
    ["M9", 107.160, 74.160], ["M9", 107.160, 109.760], ["M9", 107.160, 113.360],
    ["M9", 107.160, 116.960], ["M9", 107.160, 120.560], ["M9", 107.160, 124.160],
    ["M9", 161.160, 9.760], ["M9", 161.160, 13.360], ["M9", 161.160, 16.960],
    ["M9", 161.160, 20.560], ["M9", 161.160, 24.160], ["M9", 161.160, 59.760],
    ["M9", 161.160, 63.360], ["M9", 161.160, 66.960], ["M9", 161.160, 70.560],
    ["M9", 161.160, 74.160], ["M9", 161.160, 109.760], ["M9", 161.160, 113.360],
    ["M9", 161.160, 116.960], ["M9", 161.160, 120.560], ["M9", 161.160, 124.160],
    ["M9", 204.360, 9.760], ["M9", 204.360, 13.360], ["M9", 204.360, 16.960],
    ["M9", 204.360, 20.560], ["M9", 204.360, 24.160], ["M9", 215.160, 9.760],
    ["M9", 215.160, 13.360], ["M9", 215.160, 16.960], ["M9", 215.160, 20.560],
    ["M9", 215.160, 24.160], ["M9", 204.360, 59.760], ["M9", 204.360, 63.360],
    ["M9", 204.360, 66.960], ["M9", 204.360, 70.560], ["M9", 204.360, 74.160],
    ["M9", 215.160, 59.760], ["M9", 215.160, 63.360], ["M9", 215.160, 66.960],
    ["M9", 215.160, 70.560], ["M9", 215.160, 74.160], ["M9", 204.360, 109.760],
    ["M9", 204.360, 113.360], ["M9", 204.360, 116.960], ["M9", 204.360, 120.560],
    ["M9", 204.360, 124.160], ["M9", 215.160, 109.760], ["M9", 215.160, 113.360],
    ["M9", 215.160, 116.960], ["M9", 215.160, 120.560], ["M9", 215.160, 124.160],
    ["M9", 258.360, 9.760], ["M9", 258.360, 13.360], ["M9", 258.360, 16.960],
    ["M9", 258.360, 20.560], ["M9", 258.360, 24.160], ["M9", 258.360, 59.760],
    ["M9", 258.360, 63.360], ["M9", 258.360, 66.960], ["M9", 258.360, 70.560],
    ["M9", 258.360, 74.160], ["M9", 258.360, 109.760], ["M9", 258.360, 113.360],
    ["M9", 258.360, 116.960], ["M9", 258.360, 120.560], ["M9", 258.360, 124.160],
    ["M9", 312.360, 9.760], ["M9", 312.360, 13.360], ["M9", 312.360, 16.960],
    ["M9", 312.360, 20.560], ["M9", 312.360, 24.160], ["M9", 312.360, 59.760],
    ["M9", 312.360, 63.360], ["M9", 312.360, 66.960], ["M9", 312.360, 70.560],
    ["M9", 312.360, 74.160], ["M9", 312.360, 109.760], ["M9", 312.360, 113.360],
    ["M9", 312.360, 116.960], ["M9", 312.360, 120.560], ["M9", 312.360, 124.160],
    ["M9", 355.560, 9.760], ["M9", 355.560, 13.360], ["M9", 355.560, 16.960],
    ["M9", 355.560, 20.560], ["M9", 355.560, 24.160], ["M9", 366.360, 9.760],
    ["M9", 366.360, 13.360], ["M9", 366.360, 16.960], ["M9", 366.360, 20.560],
    ["M9", 366.360, 24.160], ["M9", 355.560, 59.760], ["M9", 355.560, 63.360],
    ["M9", 355.560, 66.960], ["M9", 355.560, 70.560], ["M9", 355.560, 74.160],
    ["M9", 366.360, 59.760], ["M9", 366.360, 63.360], ["M9", 366.360, 66.960],
    ["M9", 366.360, 70.560], ["M9", 366.360, 74.160], ["M9", 355.560, 109.760],
    ["M9", 355.560, 113.360], ["M9", 355.560, 116.960], ["M9", 355.560, 120.560],
    ["M9", 355.560, 124.160], ["M9", 366.360, 109.760], ["M9", 366.360, 113.360],
    ["M9", 366.360, 116.960], ["M9", 366.360, 120.560], ["M9", 366.360, 124.160],
    ["M9", 409.560, 9.760], ["M9", 409.560, 13.360], ["M9", 409.560, 16.960],
    ["M9", 409.560, 20.560], ["M9", 409.560, 24.160], ["M9", 409.560, 59.760],
    ["M9", 409.560, 63.360], ["M9", 409.560, 66.960], ["M9", 409.560, 70.560],
    ["M9", 409.560, 74.160], ["M9", 409.560, 109.760], ["M9", 409.560, 113.360],
    ["M9", 409.560, 116.960], ["M9", 409.560, 120.560], ["M9", 409.560, 124.160],
    ["M9", 463.560, 9.760], ["M9", 463.560, 13.360], ["M9", 463.560, 16.960],
    ["M9", 463.560, 20.560], ["M9", 463.560, 24.160], ["M9", 463.560, 59.760],
    ["M9", 463.560, 63.360], ["M9", 463.560, 66.960], ["M9", 463.560, 70.560],
    ["M9", 463.560, 74.160], ["M9", 463.560, 109.760], ["M9", 463.560, 113.360],
    ["M9", 463.560, 116.960], ["M9", 463.560, 120.560], ["M9", 463.560, 124.160],
]
sources.VSS = [
    ["M9", 28.760, 9.760], ["M9", 28.760, 13.360], ["M9", 28.760, 16.960],
    ["M9", 28.760, 20.560], ["M9", 28.760, 24.160], ["M9", 39.560, 9.760],
    ["M9", 39.560, 13.360], ["M9", 39.560, 16.960], ["M9", 39.560, 20.560],
    ["M9", 39.560, 24.160], ["M9", 28.760, 59.760], ["M9", 28.760, 63.360],
    ["M9", 28.760, 66.960], ["M9", 28.760, 70.560], ["M9", 28.760, 74.160],
    ["M9", 39.560, 59.760], ["M9", 39.560, 63.360], ["M9", 39.560, 66.960],
    ["M9", 39.560, 70.560], ["M9", 39.560, 74.160], ["M9", 28.760, 109.760],
    ["M9", 28.760, 113.360], ["M9", 28.760, 116.960], ["M9", 28.760, 120.560],
    ["M9", 28.760, 124.160], ["M9", 39.560, 109.760], ["M9", 39.560, 113.360],
    ["M9", 39.560, 116.960], ["M9", 39.560, 120.560], ["M9", 39.560, 124.160],
    ["M9", 82.760, 9.760], ["M9", 82.760, 13.360], ["M9", 82.760, 16.960],
    ["M9", 82.760, 20.560], ["M9", 82.760, 24.160], ["M9", 82.760, 59.760],
    ["M9", 82.760, 63.360], ["M9", 82.760, 66.960], ["M9", 82.760, 70.560],
    ["M9", 82.760, 74.160], ["M9", 82.760, 109.760], ["M9", 82.760, 113.360],
    ["M9", 82.760, 116.960], ["M9", 82.760, 120.560], ["M9", 82.760, 124.160],
    ["M9", 136.760, 9.760], ["M9", 136.760, 13.360], ["M9", 136.760, 16.960],
    ["M9", 136.760, 20.560], ["M9", 136.760, 24.160], ["M9", 136.760, 59.760],
    ["M9", 136.760, 63.360], ["M9", 136.760, 66.960], ["M9", 136.760, 70.560],
    ["M9", 136.760, 74.160], ["M9", 136.760, 109.760], ["M9", 136.760, 113.360],
    ["M9", 136.760, 116.960], ["M9", 136.760, 120.560], ["M9", 136.760, 124.160],
    ["M9", 179.960, 9.760], ["M9", 179.960, 13.360], ["M9", 179.960, 16.960],
    ["M9", 179.960, 20.560], ["M9", 179.960, 24.160], ["M9", 190.760, 9.760],
    ["M9", 190.760, 13.360], ["M9", 190.760, 16.960], ["M9", 190.760, 20.560],
    ["M9", 190.760, 24.160], ["M9", 179.960, 59.760], ["M9", 179.960, 63.360],
    ["M9", 179.960, 66.960], ["M9", 179.960, 70.560], ["M9", 179.960, 74.160],
    ["M9", 190.760, 59.760], ["M9", 190.760, 63.360], ["M9", 190.760, 66.960],
    ["M9", 190.760, 70.560], ["M9", 190.760, 74.160], ["M9", 179.960, 109.760],
    ["M9", 179.960, 113.360], ["M9", 179.960, 116.960], ["M9", 179.960, 120.560],
    ["M9", 179.960, 124.160], ["M9", 190.760, 109.760], ["M9", 190.760, 113.360],
    ["M9", 190.760, 116.960], ["M9", 190.760, 120.560], ["M9", 190.760, 124.160],
    ["M9", 233.960, 9.760], ["M9", 233.960, 13.360], ["M9", 233.960, 16.960],
    ["M9", 233.960, 20.560], ["M9", 233.960, 24.160], ["M9", 233.960, 59.760],
    ["M9", 233.960, 63.360], ["M9", 233.960, 66.960], ["M9", 233.960, 70.560],
    ["M9", 233.960, 74.160], ["M9", 233.960, 109.760], ["M9", 233.960, 113.360],
    ["M9", 233.960, 116.960], ["M9", 233.960, 120.560], ["M9", 233.960, 124.160],
    ["M9", 287.960, 9.760], ["M9", 287.960, 13.360], ["M9", 287.960, 16.960],
    ["M9", 287.960, 20.560], ["M9", 287.960, 24.160], ["M9", 287.960, 59.760],
    ["M9", 287.960, 63.360], ["M9", 287.960, 66.960], ["M9", 287.960, 70.560],
    ["M9", 287.960, 74.160], ["M9", 287.960, 109.760], ["M9", 287.960, 113.360],
    ["M9", 287.960, 116.960], ["M9", 287.960, 120.560], ["M9", 287.960, 124.160],
    ["M9", 331.160, 9.760], ["M9", 331.160, 13.360], ["M9", 331.160, 16.960],
    ["M9", 331.160, 20.560], ["M9", 331.160, 24.160], ["M9", 341.960, 9.760],
    ["M9", 341.960, 13.360], ["M9", 341.960, 16.960], ["M9", 341.960, 20.560],
    ["M9", 341.960, 24.160], ["M9", 331.160, 59.760], ["M9", 331.160, 63.360],
    ["M9", 331.160, 66.960], ["M9", 331.160, 70.560], ["M9", 331.160, 74.160],
    ["M9", 341.960, 59.760], ["M9", 341.960, 63.360], ["M9", 341.960, 66.960],
    ["M9", 341.960, 70.560], ["M9", 341.960, 74.160], ["M9", 331.160, 109.760],
    ["M9", 331.160, 113.360], ["M9", 331.160, 116.960], ["M9", 331.160, 120.560],
    ["M9", 331.160, 124.160], ["M9", 341.960, 109.760], ["M9", 341.960, 113.360],
    ["M9", 341.960, 116.960], ["M9", 341.960, 120.560], ["M9", 341.960, 124.160],
    ["M9", 385.160, 9.760], ["M9", 385.160, 13.360], ["M9", 385.160, 16.960],
    ["M9", 385.160, 20.560], ["M9", 385.160, 24.160], ["M9", 385.160, 59.760],
    ["M9", 385.160, 63.360], ["M9", 385.160, 66.960], ["M9", 385.160, 70.560],
    ["M9", 385.160, 74.160], ["M9", 385.160, 109.760], ["M9", 385.160, 113.360],
    ["M9", 385.160, 116.960], ["M9", 385.160, 120.560], ["M9", 385.160, 124.160],
    ["M9", 439.160, 9.760], ["M9", 439.160, 13.360], ["M9", 439.160, 16.960],
    ["M9", 439.160, 20.560], ["M9", 439.160, 24.160], ["M9", 439.160, 59.760],
    ["M9", 439.160, 63.360], ["M9", 439.160, 66.960], ["M9", 439.160, 70.560],
    ["M9", 439.160, 74.160], ["M9", 439.160, 109.760], ["M9", 439.160, 113.360],
    ["M9", 439.160, 116.960], ["M9", 439.160, 120.560], ["M9", 439.160, 124.160],
    ["M9", 482.360, 9.760], ["M9", 482.360, 13.360], ["M9", 482.360, 16.960],
    ["M9", 482.360, 20.560], ["M9", 482.360, 24.160], ["M9", 482.360, 59.760],
    ["M9", 482.360, 63.360], ["M9", 482.360, 66.960], ["M9", 482.360, 70.560],
    ["M9", 482.360, 74.160], ["M9", 482.360, 109.760], ["M9", 482.360, 113.360],
    ["M9", 482.360, 116.960], ["M9", 482.360, 120.560], ["M9", 482.360, 124.160],
]
