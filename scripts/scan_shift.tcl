foreach lef [split $::env(CHECK_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
