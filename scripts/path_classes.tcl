set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source flow/settings.tcl
set database $::env(CLASS_DB)
set parasitics $::env(CLASS_PARASITICS)
set out $::env(CLASS_OUT)

# slow corner, the flow's libraries
foreach flavor $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $database

# clocks are ideal before the tree stage
set propagated [expr {$parasitics ne "placement"}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $func_sdc
source $platform/setRC.tcl
if {$propagated} {
    set_propagated_clock [all_clocks]
}

switch $parasitics {
    placement -
    tree { estimate_parasitics -placement }
    global_route {
        set_routing_layers -signal M2-M7 -clock M4-M7
        global_route -congestion_iterations 50
        estimate_parasitics -global_routing
    }
    extracted { extract_parasitics -ext_model_file $platform/rcx_patterns.rules }
    default { error "path_classes: unknown parasitics $parasitics" }
}

# worst path of every endpoint within 150 ps of failing, with its clock paths
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 150 \
    -format full_clock_expanded -fields {input_pins} -digits 2 > $out
puts "path_classes: wrote $out"
