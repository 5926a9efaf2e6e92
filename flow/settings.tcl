# Settings of a0 and b0. A stepping with settings of its own names their file in FLOW_SETTINGS, which is read
# last and sets only what differs.

# constraints of the two modes
set func_sdc constraints/refx_func.sdc
set shift_sdc constraints/refx_shift.sdc

# threshold flavors of the logic cells; flops, clock gates and the tree stay LVT
set vt_flavors {LVT}

# floorplan: the core of the RTL freeze, 46.0% of its netlist's cells with scan flops and macros
set core_size {498.096 127.98}

# pins: those of the released a0, from the pin order agreed with the neighbours
set pin_order_file doc/refx_pins.csv

# spares: share of the cell area at global placement, and whether the units are spread over the groups one by
# one rather than rounded up in every group
set spare_share 0.02
set spare_spread 0

# the needed-row adders' carry tie, which the second stepping moves by metal
set carry_tie TIELOx1_ASAP7_75t_L

# clock tree
set tree_root_buffer BUFx24_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L}
set tree_cluster_size 24
set tree_cluster_diameter 40
set tree_max_slew 45
set tree_max_skew 25

# SRAM clock pins, or the clock gates in front of them, hung on the finished tree
set tree_hang_macros 1
set tree_macro_gate ""
set tree_gate_above_leaf 0

# clock gates that the ECO stage hangs on the nearest buffer of their clock's ungated tree, as {gate clock}
set tree_rehang_gates {{g_port[0].u_port.u_write_intake.g_entry[3].u_line_gate.u_icg core_clk}}

# scan chains stitched again along the clock leaves once the tree stands
set scan_restitch 0

# hold repair margins in ps: function mode at the tree and the global route, function mode on the extracted
# route, and shift alone on the extracted route
set hold_margin 2
set extracted_hold_margin 2
set shift_hold_margin 10

# setup repair in function mode once more after the shift hold repair, where setup then misses
set shift_setup_repair 0

# setup margin in ps of the function-mode repairs on the extracted route; 0 repairs to zero slack
set extracted_setup_margin 0

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
