set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set vt_flavors [expr {[info exists ::env(HANDOFF_VT)] ? $::env(HANDOFF_VT) : "LVT"}]
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)

# One corner is loaded in each session. With several, the fast view took the slow corner's clock-to-output,
# which hides hold misses at the top.
foreach flavor $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_2*.lib]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $work/refx.odb

# parasitics
# The timer sees an extraction only through its SPEF, so the file is read back before any timing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/refx_${corner}.spef
read_spef $out/refx_${corner}.spef

# constraints without port drivers
set ::clock_tree_built 1
read_sdc $work/refx_func_view.sdc
set_propagated_clock [all_clocks]

# mean clock arrival at the registers
set arrivals [open $work/arrival_func_${corner}.txt w]
foreach clock {core_clk fab_clk} {
    puts $arrivals "$clock [format %.1f [mean_clock_arrival $clock]]"
}
close $arrivals

write_timing_model -library_name refx_${corner} $out/refx_${corner}.lib

if {$corner eq "SS"} {
    write_abstract_lef $out/refx.lef
}
