source flow/setup.tcl
read_db $build/8_scan_stitch.odb
read_sdc constraints/refx_func.sdc
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7

set_placement_padding -global -left 1 -right 1
detailed_placement

# repair with LVT at placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_stage $build/9_place

write_db $build/9_place.odb
write_def $build/9_place.def
