read_db $::env(CASE_IN)

# one spare flop taken off the clock before the tree is built
set flop [[ord::get_db_block] findInst spare_g0_sdfhx1_0]
[$flop findITerm CLK] disconnect

write_db $::env(CASE_OUT)
