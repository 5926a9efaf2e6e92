set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set final $::env(FLOW_BUILD)/$::env(STEPPING)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# one corner a session, so that each view gets its own corner's delays
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_2*.lib.gz]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_2*.lib]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $final/refx.odb

# the view must not carry the port driver of the block's own constraints
set ::clock_tree_built 1
read_sdc $out/refx_view.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/refx_${corner}.spef
write_timing_model -library_name refx_${corner} $out/refx_${corner}.lib

if {$corner == "SS"} {
    write_abstract_lef $out/refx.lef
    write_verilog $out/refx.v
}
