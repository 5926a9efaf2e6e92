source flow/setup.tcl
read_db $build/5_scan.odb
read_sdc $func_sdc
source $platform/setRC.tcl

# The flow leaves scan_en free so that shift paths are timed and repaired too. The modes hold it in sign-off.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/6_global_place.odb
write_def $build/6_global_place.def
