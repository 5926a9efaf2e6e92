read_db $::env(EQUIV_DB)

# taps have no function and the checker has no model of them
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(EQUIV_NETLIST)
