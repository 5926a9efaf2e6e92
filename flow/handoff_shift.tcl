set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set vt_flavors [expr {[info exists ::env(HANDOFF_VT)] ? $::env(HANDOFF_VT) : "LVT"}]
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)

foreach flavor $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_2*.lib]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $work/refx.odb
read_spef $out/refx_${corner}.spef

# Scan shift holds scan_en at 1, which opens the clock gates, so its arrival is measured in a session of its own.
set ::clock_tree_built 1
read_sdc $work/refx_shift_view.sdc
set_propagated_clock [all_clocks]

set arrivals [open $work/arrival_shift_${corner}.txt w]
puts $arrivals "test_clk [format %.1f [mean_clock_arrival test_clk]]"
close $arrivals
