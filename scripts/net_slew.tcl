# slew and capacitance of every pin of one net, on a sign-off run's layout and parasitics
foreach lib $::env(NET_SLEW_LIBS) { read_liberty $lib }
read_db $::env(NET_SLEW_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(NET_SLEW_SPEF)] 1]
read_spef $::env(NET_SLEW_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(NET_SLEW_SDC)
set_propagated_clock [all_clocks]

set net [get_nets $::env(NET_SLEW_NET)]
if {$net eq ""} {
    puts "net_slew: FAIL: no net $::env(NET_SLEW_NET)"
    exit 1
}
foreach pin [get_pins -of_objects $net] {
    puts "net_slew: [get_full_name $pin] [get_property $pin direction] rise [get_property $pin slew_max_rise] fall [get_property $pin slew_max_fall]"
}
report_check_types -max_slew -max_capacitance -net $net -verbose
