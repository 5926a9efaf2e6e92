source flow/setup.tcl
read_db $build/9_place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25

# M6 and M7 keep a smaller reserve, because over the macros they carry the buses and have no pins to reach.
set_global_routing_layer_adjustment M6-M7 0.1

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/10_congestion.rpt

estimate_parasitics -global_routing
source flow/report.tcl
report_stage $build/10_global_route

write_db $build/10_global_route.odb
write_def $build/10_global_route.def
write_guides $build/10_global_route.guide
