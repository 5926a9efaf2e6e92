# times in ps, loads in fF

# clocks
# The tester drives one test clock on both clock ports.
create_clock -name test_clk -period 10000 [get_ports {core_clk fab_clk}]
set_clock_uncertainty -setup 35 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Scan shift holds scan_en at 1, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# scan chains
set test_timing [at_mean_arrival test_clk]
set_input_delay {*}$test_timing -max 2000 [get_ports scan_in*]
set_input_delay {*}$test_timing -min 0 [get_ports scan_in*]
set_output_delay {*}$test_timing -max 2000 [get_ports scan_out*]
set_output_delay {*}$test_timing -min 0 [get_ports scan_out*]

# other ports
# The tester holds the functional ports steady during shift. They keep a budget so that no path is left untimed.
set other_inputs [get_ports -filter "direction == input" {cp* cfg* axi*}]
set other_outputs [get_ports -filter "direction == output" {cp* cfg* axi*}]
set_input_delay {*}$test_timing -max 2000 $other_inputs
set_input_delay {*}$test_timing -min 0 $other_inputs
set_output_delay {*}$test_timing -max 2000 $other_outputs
set_output_delay {*}$test_timing -min 0 $other_outputs

# asynchronous resets
# core_rst_n and fab_rst_n stay asynchronous at the pins in shift as well. Each gets an input delay of 0, and
# its wire to the first stage of reset_sync is bounded to one core clock period.
set_input_delay {*}$test_timing 0 [get_ports {core_rst_n fab_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]

# The reset pins have no clock, so no hold relation exists.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
