set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
source flow/settings.tcl

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavor $vt_flavors {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib.gz]
        }
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

read_db $build/11_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_placement_padding -global -left 1 -right 1

# global route
# M8 and M9 carry only the supply mesh. Signals start at M2, because router wires on M1 widen the cells' own M1
# pins, and the kit's deck then flags their contacts (V0.M1.AUX.3, four markers in the first sign-off run).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
global_route -congestion_iterations 50 -verbose -congestion_report_file $build/12_congestion.rpt

estimate_parasitics -global_routing
source flow/report.tcl
report_stage $build/12_groute

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/12_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage $build/12_groute_repaired
write_db $build/12_groute.odb

# A block that still misses by over 5% of the core period here will not close by routing, so it stops before the
# detailed route.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -50.0} {
    error [format "route: setup still misses by %.1f ps on global routes" [expr {-$worst}]]
}

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/12_route_drc.rpt -verbose 1

# antennas
if {[check_antennas -report_file $build/12_antenna.rpt] > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/12_route_drc.rpt -verbose 1
    check_antennas -report_file $build/12_antenna.rpt
}

# The extraction drops the router's patches, so the database is written first.
write_db $build/12_route.odb

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build/12_route
