# times in ps, loads in fF
# stepping d0: core clock at 1.2 GHz, port budgets at the same share of its period as at 1.0 GHz

# clocks
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Scan shift is timed in its own mode, so scan_en is held at 0 here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {cp* cfg*}]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" axi*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# core ports
set core_timing [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" cp*]
set core_outputs [get_ports -filter "direction == output" cp*]
set_input_delay {*}$core_timing -max 333 $core_inputs
set_input_delay {*}$core_timing -min 0 $core_inputs
set_output_delay {*}$core_timing -max 333 $core_outputs
set_output_delay {*}$core_timing -min 0 $core_outputs

# configuration stream
set cfg_inputs [get_ports -filter "direction == input" cfg*]
set cfg_outputs [get_ports -filter "direction == output" cfg*]
set_input_delay {*}$core_timing -max 375 $cfg_inputs
set_input_delay {*}$core_timing -min 0 $cfg_inputs
set_output_delay {*}$core_timing -max 375 $cfg_outputs
set_output_delay {*}$core_timing -min 0 $cfg_outputs

# axi read manager
set fab_timing [at_mean_arrival fab_clk]
set axi_inputs [get_ports -filter "direction == input" axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]
set_input_delay {*}$fab_timing -max 690 $axi_inputs
set_input_delay {*}$fab_timing -min 0 $axi_inputs
set_output_delay {*}$fab_timing -max 690 $axi_outputs
set_output_delay {*}$fab_timing -min 0 $axi_outputs

# scan ports, chains 0 to 6 in the core domain and chain 7 in the fabric domain
set_input_delay {*}$core_timing -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_timing -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_timing -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_timing -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fab_timing -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_timing -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_timing -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_timing -min 0 [get_ports {scan_out[7]}]

# clock-domain crossings
# The two clocks are asynchronous. Gray pointers pass through sync_bit and the FIFO words are held until the
# synchronized pointer moves, so only the spread of each crossing is bounded, to one core clock period.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]

# A synchronizer takes care of metastability here, so no hold relation between the clocks exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# asynchronous resets
# core_rst_n and fab_rst_n are asynchronous at the pins and enter reset_sync in their own domain. Each gets an
# input delay of 0 on its own clock, and its wire to the first stage is bounded to one period of that domain.
set_input_delay {*}$core_timing 0 [get_ports core_rst_n]
set_input_delay {*}$fab_timing 0 [get_ports fab_rst_n]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports fab_rst_n]

# The reset pins have no clock, so no hold relation exists.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
