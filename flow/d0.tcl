# Settings of d0, read after flow/settings.tcl

# the 1.2 GHz constraints
set func_sdc constraints/refx_d0_func.sdc

# SLVT logic cells where time is short
set vt_flavors {LVT SLVT}

# floorplan: a0's core, so that the outline and pins stay those of a0
set core_size {498.096 127.98}

# pins: those of a0, from the pin order agreed with the neighbours
set pin_order_file doc/refx_pins.csv

# spares as in c0
set spare_share 0.018
set spare_spread 1

# The adders' carry is tied high in the RTL.
set carry_tie TIEHIx1_ASAP7_75t_L

# clock tree, as in c0
set tree_cluster_size 40
set tree_cluster_diameter 60
set tree_macro_gate ICGx8DC_ASAP7_75t_L
set tree_gate_above_leaf 1

# scan chains along the leaves
set scan_restitch 1

# setup repaired again behind the shift hold repair, as in c0
set shift_setup_repair 1

# Hold inside the block must keep 6 ps at every corner for flat timing at the top. The extracted route read the
# SRAM write data 1.6 ps better than sign-off at FF, and the shift-only ends 6.4 ps better in c0, so each
# margin is the 6 ps plus that gap, rounded up.
set extracted_hold_margin 9
set shift_hold_margin 14

# The function-mode repairs on the extracted route keep 5 ps of setup. Without it the shift hold repair's delay
# cells on cp1_wr_mark left a write intake's line-gate enable 0.1 ps short in this stage, which sign-off read
# as 2.0 ps short at SS.
set extracted_setup_margin 5

# no clock gate is hung again at the ECO stage
set tree_rehang_gates {}
