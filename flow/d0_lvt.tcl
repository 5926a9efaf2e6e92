# c0's settings at the 1.2 GHz constraints, LVT alone: the starting point of stepping d0
source flow/c0.tcl
set func_sdc constraints/refx_d0_func.sdc
