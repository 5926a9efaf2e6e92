kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

[[timing.port]]
name = "cp*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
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

# stepping c0: all-layer respin with the b0 function, same outline and pins; power and cell area recovered
# against stepping a0 at release 1.0 (104.8 mW on the workload at TT, 21,126 um2 of cells)
[[goal]]
figure = "power_mw"
max = 97.0

[[goal]]
figure = "cell_area_um2"
max = 20000
