# Settings of c0, read after flow/settings.tcl

# floorplan: a0's core, so that the outline and pins stay those of a0
set core_size {498.096 127.98}

# pins: those of a0, from the pin order agreed with the neighbours
set pin_order_file doc/refx_pins.csv

# Spares are spread unit by unit over the groups, because a whole unit more in every group is a third over
# the 1.5% that the final layout needs.
set spare_share 0.018
set spare_spread 1

# The adders' carry is tied high in the RTL.
set carry_tie TIEHIx1_ASAP7_75t_L

# clock tree
# With 236 clock gates the tree builder balanced the gated branches against ungated leaves that it had
# lengthened with chains of leaf buffers, and the fill path into the arbiters' line registers missed by 85 ps.
# Leaves of 40 pins over 60 um take a level out of every branch.
set tree_cluster_size 40
set tree_cluster_diameter 60

# Each SRAM's own clock gate drives its 25 fF clock pin, and hangs one level above a leaf. Hung on a leaf as an
# ICGx4, it clocked the SRAMs about 60 ps after their registers at SS with an edge of 85 to 96 ps, and the tag to
# data path kept 6.3 ps of the 48.7 that it has in a0.
set tree_macro_gate ICGx8DC_ASAP7_75t_L
set tree_gate_above_leaf 1

# scan chains along the leaves
set scan_restitch 1

# setup repaired again behind the shift hold repair
set shift_setup_repair 1

# no clock gate is hung again at the ECO stage
set tree_rehang_gates {}
