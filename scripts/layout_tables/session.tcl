set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source flow/settings.tcl

define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach flavor $vt_flavors {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]
        }
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

read_db $::env(TABLES_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
