[[mode]]
name = "func"
sdc = ["$func_sdc"]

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
    ["M9", 9.960, 8.950], ["M9", 9.960, 12.550], ["M9", 9.960, 16.150],
    ["M9", 9.960, 19.750], ["M9", 9.960, 23.350], ["M9", 20.760, 8.950],
    ["M9", 20.760, 12.550], ["M9", 20.760, 16.150], ["M9", 20.760, 19.750],
    ["M9", 20.760, 23.350], ["M9", 9.960, 58.950], ["M9", 9.960, 62.550],
    ["M9", 9.960, 66.150], ["M9", 9.960, 69.750], ["M9", 9.960, 73.350],
    ["M9", 20.760, 58.950], ["M9", 20.760, 62.550], ["M9", 20.760, 66.150],
    ["M9", 20.760, 69.750], ["M9", 20.760, 73.350], ["M9", 9.960, 108.950],
    ["M9", 9.960, 112.550], ["M9", 9.960, 116.150], ["M9", 9.960, 119.750],
    ["M9", 9.960, 123.350], ["M9", 20.760, 108.950], ["M9", 20.760, 112.550],
    ["M9", 20.760, 116.150], ["M9", 20.760, 119.750], ["M9", 20.760, 123.350],
    ["M9", 63.960, 8.950], ["M9", 63.960, 12.550], ["M9", 63.960, 16.150],
    ["M9", 63.960, 19.750], ["M9", 63.960, 23.350], ["M9", 63.960, 58.950],
    ["M9", 63.960, 62.550], ["M9", 63.960, 66.150], ["M9", 63.960, 69.750],
    ["M9", 63.960, 73.350], ["M9", 63.960, 108.950], ["M9", 63.960, 112.550],
    ["M9", 63.960, 116.150], ["M9", 63.960, 119.750], ["M9", 63.960, 123.350],
    ["M9", 107.160, 8.950], ["M9", 107.160, 12.550], ["M9", 107.160, 16.150],
    ["M9", 107.160, 19.750], ["M9", 107.160, 23.350], ["M9", 117.960, 8.950],
    ["M9", 117.960, 12.550], ["M9", 117.960, 16.150], ["M9", 117.960, 19.750],
    ["M9", 117.960, 23.350], ["M9", 107.160, 58.950], ["M9", 107.160, 62.550],
    ["M9", 107.160, 66.150], ["M9", 107.160, 69.750], ["M9", 107.160, 73.350],
    ["M9", 117.960, 58.950], ["M9", 117.960, 62.550], ["M9", 117.960, 66.150],
    ["M9", 117.960, 69.750], ["M9", 117.960, 73.350], ["M9", 107.160, 108.950],
    ["M9", 107.160, 112.550], ["M9", 107.160, 116.150], ["M9", 107.160, 119.750],
    ["M9", 107.160, 123.350], ["M9", 117.960, 108.950], ["M9", 117.960, 112.550],
    ["M9", 117.960, 116.150], ["M9", 117.960, 119.750], ["M9", 117.960, 123.350],
    ["M9", 161.160, 8.950], ["M9", 161.160, 12.550], ["M9", 161.160, 16.150],
    ["M9", 161.160, 19.750], ["M9", 161.160, 23.350], ["M9", 161.160, 58.950],
    ["M9", 161.160, 62.550], ["M9", 161.160, 66.150], ["M9", 161.160, 69.750],
    ["M9", 161.160, 73.350], ["M9", 161.160, 108.950], ["M9", 161.160, 112.550],
    ["M9", 161.160, 116.150], ["M9", 161.160, 119.750], ["M9", 161.160, 123.350],
    ["M9", 215.160, 8.950], ["M9", 215.160, 12.550], ["M9", 215.160, 16.150],
    ["M9", 215.160, 19.750], ["M9", 215.160, 23.350], ["M9", 215.160, 58.950],
    ["M9", 215.160, 62.550], ["M9", 215.160, 66.150], ["M9", 215.160, 69.750],
    ["M9", 215.160, 73.350], ["M9", 215.160, 108.950], ["M9", 215.160, 112.550],
    ["M9", 215.160, 116.150], ["M9", 215.160, 119.750], ["M9", 215.160, 123.350],
    ["M9", 258.360, 8.950], ["M9", 258.360, 12.550], ["M9", 258.360, 16.150],
    ["M9", 258.360, 19.750], ["M9", 258.360, 23.350], ["M9", 269.160, 8.950],
    ["M9", 269.160, 12.550], ["M9", 269.160, 16.150], ["M9", 269.160, 19.750],
    ["M9", 269.160, 23.350], ["M9", 258.360, 58.950], ["M9", 258.360, 62.550],
    ["M9", 258.360, 66.150], ["M9", 258.360, 69.750], ["M9", 258.360, 73.350],
    ["M9", 269.160, 58.950], ["M9", 269.160, 62.550], ["M9", 269.160, 66.150],
    ["M9", 269.160, 69.750], ["M9", 269.160, 73.350], ["M9", 258.360, 108.950],
    ["M9", 258.360, 112.550], ["M9", 258.360, 116.150], ["M9", 258.360, 119.750],
    ["M9", 258.360, 123.350], ["M9", 269.160, 108.950], ["M9", 269.160, 112.550],
    ["M9", 269.160, 116.150], ["M9", 269.160, 119.750], ["M9", 269.160, 123.350],
    ["M9", 312.360, 8.950], ["M9", 312.360, 12.550], ["M9", 312.360, 16.150],
    ["M9", 312.360, 19.750], ["M9", 312.360, 23.350], ["M9", 312.360, 58.950],
    ["M9", 312.360, 62.550], ["M9", 312.360, 66.150], ["M9", 312.360, 69.750],
    ["M9", 312.360, 73.350], ["M9", 312.360, 108.950], ["M9", 312.360, 112.550],
    ["M9", 312.360, 116.150], ["M9", 312.360, 119.750], ["M9", 312.360, 123.350],
    ["M9", 366.360, 8.950], ["M9", 366.360, 12.550], ["M9", 366.360, 16.150],
    ["M9", 366.360, 19.750], ["M9", 366.360, 23.350], ["M9", 366.360, 58.950],
    ["M9", 366.360, 62.550], ["M9", 366.360, 66.150], ["M9", 366.360, 69.750],
    ["M9", 366.360, 73.350], ["M9", 366.360, 108.950], ["M9", 366.360, 112.550],
    ["M9", 366.360, 116.150], ["M9", 366.360, 119.750], ["M9", 366.360, 123.350],
    ["M9", 409.560, 8.950], ["M9", 409.560, 12.550], ["M9", 409.560, 16.150],
    ["M9", 409.560, 19.750], ["M9", 409.560, 23.350], ["M9", 420.360, 8.950],
    ["M9", 420.360, 12.550], ["M9", 420.360, 16.150], ["M9", 420.360, 19.750],
    ["M9", 420.360, 23.350], ["M9", 409.560, 58.950], ["M9", 409.560, 62.550],
    ["M9", 409.560, 66.150], ["M9", 409.560, 69.750], ["M9", 409.560, 73.350],
    ["M9", 420.360, 58.950], ["M9", 420.360, 62.550], ["M9", 420.360, 66.150],
    ["M9", 420.360, 69.750], ["M9", 420.360, 73.350], ["M9", 409.560, 108.950],
    ["M9", 409.560, 112.550], ["M9", 409.560, 116.150], ["M9", 409.560, 119.750],
    ["M9", 409.560, 123.350], ["M9", 420.360, 108.950], ["M9", 420.360, 112.550],
    ["M9", 420.360, 116.150], ["M9", 420.360, 119.750], ["M9", 420.360, 123.350],
    ["M9", 463.560, 8.950], ["M9", 463.560, 12.550], ["M9", 463.560, 16.150],
    ["M9", 463.560, 19.750], ["M9", 463.560, 23.350], ["M9", 463.560, 58.950],
    ["M9", 463.560, 62.550], ["M9", 463.560, 66.150], ["M9", 463.560, 69.750],
    ["M9", 463.560, 73.350], ["M9", 463.560, 108.950], ["M9", 463.560, 112.550],
    ["M9", 463.560, 116.150], ["M9", 463.560, 119.750], ["M9", 463.560, 123.350],
]
sources.VSS = [
    ["M9", 39.560, 8.950], ["M9", 39.560, 12.550], ["M9", 39.560, 16.150],
    ["M9", 39.560, 19.750], ["M9", 39.560, 23.350], ["M9", 39.560, 58.950],
    ["M9", 39.560, 62.550], ["M9", 39.560, 66.150], ["M9", 39.560, 69.750],
    ["M9", 39.560, 73.350], ["M9", 39.560, 108.950], ["M9", 39.560, 112.550],
    ["M9", 39.560, 116.150], ["M9", 39.560, 119.750], ["M9", 39.560, 123.350],
    ["M9", 82.760, 8.950], ["M9", 82.760, 12.550], ["M9", 82.760, 16.150],
    ["M9", 82.760, 19.750], ["M9", 82.760, 23.350], ["M9", 93.560, 8.950],
    ["M9", 93.560, 12.550], ["M9", 93.560, 16.150], ["M9", 93.560, 19.750],
    ["M9", 93.560, 23.350], ["M9", 82.760, 58.950], ["M9", 82.760, 62.550],
    ["M9", 82.760, 66.150], ["M9", 82.760, 69.750], ["M9", 82.760, 73.350],
    ["M9", 93.560, 58.950], ["M9", 93.560, 62.550], ["M9", 93.560, 66.150],
    ["M9", 93.560, 69.750], ["M9", 93.560, 73.350], ["M9", 82.760, 108.950],
    ["M9", 82.760, 112.550], ["M9", 82.760, 116.150], ["M9", 82.760, 119.750],
    ["M9", 82.760, 123.350], ["M9", 93.560, 108.950], ["M9", 93.560, 112.550],
    ["M9", 93.560, 116.150], ["M9", 93.560, 119.750], ["M9", 93.560, 123.350],
    ["M9", 136.760, 8.950], ["M9", 136.760, 12.550], ["M9", 136.760, 16.150],
    ["M9", 136.760, 19.750], ["M9", 136.760, 23.350], ["M9", 136.760, 58.950],
    ["M9", 136.760, 62.550], ["M9", 136.760, 66.150], ["M9", 136.760, 69.750],
    ["M9", 136.760, 73.350], ["M9", 136.760, 108.950], ["M9", 136.760, 112.550],
    ["M9", 136.760, 116.150], ["M9", 136.760, 119.750], ["M9", 136.760, 123.350],
    ["M9", 190.760, 8.950], ["M9", 190.760, 12.550], ["M9", 190.760, 16.150],
    ["M9", 190.760, 19.750], ["M9", 190.760, 23.350], ["M9", 190.760, 58.950],
    ["M9", 190.760, 62.550], ["M9", 190.760, 66.150], ["M9", 190.760, 69.750],
    ["M9", 190.760, 73.350], ["M9", 190.760, 108.950], ["M9", 190.760, 112.550],
    ["M9", 190.760, 116.150], ["M9", 190.760, 119.750], ["M9", 190.760, 123.350],
    ["M9", 233.960, 8.950], ["M9", 233.960, 12.550], ["M9", 233.960, 16.150],
    ["M9", 233.960, 19.750], ["M9", 233.960, 23.350], ["M9", 244.760, 8.950],
    ["M9", 244.760, 12.550], ["M9", 244.760, 16.150], ["M9", 244.760, 19.750],
    ["M9", 244.760, 23.350], ["M9", 233.960, 58.950], ["M9", 233.960, 62.550],
    ["M9", 233.960, 66.150], ["M9", 233.960, 69.750], ["M9", 233.960, 73.350],
    ["M9", 244.760, 58.950], ["M9", 244.760, 62.550], ["M9", 244.760, 66.150],
    ["M9", 244.760, 69.750], ["M9", 244.760, 73.350], ["M9", 233.960, 108.950],
    ["M9", 233.960, 112.550], ["M9", 233.960, 116.150], ["M9", 233.960, 119.750],
    ["M9", 233.960, 123.350], ["M9", 244.760, 108.950], ["M9", 244.760, 112.550],
    ["M9", 244.760, 116.150], ["M9", 244.760, 119.750], ["M9", 244.760, 123.350],
    ["M9", 287.960, 8.950], ["M9", 287.960, 12.550], ["M9", 287.960, 16.150],
    ["M9", 287.960, 19.750], ["M9", 287.960, 23.350], ["M9", 287.960, 58.950],
    ["M9", 287.960, 62.550], ["M9", 287.960, 66.150], ["M9", 287.960, 69.750],
    ["M9", 287.960, 73.350], ["M9", 287.960, 108.950], ["M9", 287.960, 112.550],
    ["M9", 287.960, 116.150], ["M9", 287.960, 119.750], ["M9", 287.960, 123.350],
    ["M9", 341.960, 8.950], ["M9", 341.960, 12.550], ["M9", 341.960, 16.150],
    ["M9", 341.960, 19.750], ["M9", 341.960, 23.350], ["M9", 341.960, 58.950],
    ["M9", 341.960, 62.550], ["M9", 341.960, 66.150], ["M9", 341.960, 69.750],
    ["M9", 341.960, 73.350], ["M9", 341.960, 108.950], ["M9", 341.960, 112.550],
    ["M9", 341.960, 116.150], ["M9", 341.960, 119.750], ["M9", 341.960, 123.350],
    ["M9", 385.160, 8.950], ["M9", 385.160, 12.550], ["M9", 385.160, 16.150],
    ["M9", 385.160, 19.750], ["M9", 385.160, 23.350], ["M9", 385.160, 58.950],
    ["M9", 385.160, 62.550], ["M9", 385.160, 66.150], ["M9", 385.160, 69.750],
    ["M9", 385.160, 73.350], ["M9", 385.160, 108.950], ["M9", 385.160, 112.550],
    ["M9", 385.160, 116.150], ["M9", 385.160, 119.750], ["M9", 385.160, 123.350],
    ["M9", 439.160, 8.950], ["M9", 439.160, 12.550], ["M9", 439.160, 16.150],
    ["M9", 439.160, 19.750], ["M9", 439.160, 23.350], ["M9", 439.160, 58.950],
    ["M9", 439.160, 62.550], ["M9", 439.160, 66.150], ["M9", 439.160, 69.750],
    ["M9", 439.160, 73.350], ["M9", 439.160, 108.950], ["M9", 439.160, 112.550],
    ["M9", 439.160, 116.150], ["M9", 439.160, 119.750], ["M9", 439.160, 123.350],
    ["M9", 482.360, 8.950], ["M9", 482.360, 12.550], ["M9", 482.360, 16.150],
    ["M9", 482.360, 19.750], ["M9", 482.360, 23.350], ["M9", 493.160, 8.950],
    ["M9", 493.160, 12.550], ["M9", 493.160, 16.150], ["M9", 493.160, 19.750],
    ["M9", 493.160, 23.350], ["M9", 482.360, 58.950], ["M9", 482.360, 62.550],
    ["M9", 482.360, 66.150], ["M9", 482.360, 69.750], ["M9", 482.360, 73.350],
    ["M9", 493.160, 58.950], ["M9", 493.160, 62.550], ["M9", 493.160, 66.150],
    ["M9", 493.160, 69.750], ["M9", 493.160, 73.350], ["M9", 482.360, 108.950],
    ["M9", 482.360, 112.550], ["M9", 482.360, 116.150], ["M9", 482.360, 119.750],
    ["M9", 482.360, 123.350], ["M9", 493.160, 108.950], ["M9", 493.160, 112.550],
    ["M9", 493.160, 116.150], ["M9", 493.160, 119.750], ["M9", 493.160, 123.350],
]
