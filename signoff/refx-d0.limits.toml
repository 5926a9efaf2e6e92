kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# stepping d0: the 1.2 GHz speed grade. Each macro's energy per cycle is that of the 1.0 GHz figures
# (3 mW per data macro, 1.5 mW per tag macro), so its power scales with the core clock.
[power]
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeram7_128x64 = 1.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# core ports and the configuration stream keep the share of the core clock period that they have at 1.0 GHz
# (40% and 45%); AXI stays on the 800 MHz fabric clock
[[timing.port]]
name = "cp*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "axi*"
modes = ["func"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_return_lines_per_kcycle"
min = 2000

[[goal]]
figure = "bench_write_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# outline fixed at RTL freeze: 46% starting utilization, about 4:1
[[goal]]
figure = "die_area_um2"
max = 66500

# power on the workload at TT with the core clock at 1.2 GHz: stepping c0 draws 86.56 mW at 1.0 GHz, which is
# about 104 mW scaled to 1.2 GHz with the macro figures above
[[goal]]
figure = "power_mw"
max = 110.0

# cell area below that of stepping a0 at release 1.0 (21,126 um2)
[[goal]]
figure = "cell_area_um2"
max = 21000

# hold inside the block, worst of every mode and corner, kept above the 4 to 6 ps by which flat timing at the
# top reads it worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.006
