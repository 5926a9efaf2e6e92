set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vt_flavors [expr {[info exists ::env(HANDOFF_VT)] ? $::env(HANDOFF_VT) : "LVT"}]
set views $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set mode $::env(CHECK_MODE)

# The first library read sets the SDC's units (ps), and the macros' Liberty is in ns, so it comes last. The SDC
# derates the macros by their library cells, so it is read in the model's session too.
if {$view eq "model"} {
    read_liberty $views/refx_${corner}.lib
} else {
    foreach flavor $vt_flavors {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]
        }
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_2*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

if {$view eq "model"} {
    read_verilog $::env(CHECK_WRAPPER)
    link_design refx_model_top
} else {
    read_verilog $views/refx.v
    link_design refx
    read_spef $views/refx_${corner}.spef
}
read_sdc $views/refx_${mode}_${corner}.sdc

report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

# per-port figures in ps
proc picoseconds {seconds} { expr {$seconds * 1e12} }

proc worst_end {ends kind} {
    set worst ""
    foreach end $ends {
        if {$kind eq "input" && ![$end is_check]} continue
        if {$kind eq "output" && ![$end is_output_delay]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[get_property $clock sources] }
set out [open $::env(CHECK_OUT) w]
puts $out "port\tfigure\tclock\tps\tslack"
foreach port [get_ports -filter "direction == input"] {
    if {$port in $clock_ports} continue
    foreach {figure side} {setup max hold min} {
        set end [worst_end [find_timing_paths -from $port -path_delay $side -group_path_count 1] input]
        if {$end eq ""} continue
        set points [get_property $end points]
        set port_delay [expr {[picoseconds [$end data_arrival_time]] - [get_property [lindex $points 0] arrival]}]
        set clock_delay [picoseconds [$end target_clk_delay]]
        set margin [picoseconds [$end margin]]
        set value [expr {$side eq "max" ? $port_delay - $clock_delay + $margin : $clock_delay - $port_delay + $margin}]
        puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $port] $figure \
            [get_name [get_property $end endpoint_clock]] $value [picoseconds [$end slack]]]
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach {figure side} {out_max max out_min min} {
        set end [worst_end [find_timing_paths -to $port -path_delay $side -group_path_count 1] output]
        if {$end eq ""} continue
        set clock [get_property $end startpoint_clock]
        set launch [sta::time_sta_ui [lindex [$clock waveform] 0]]
        set value [expr {[picoseconds [$end data_arrival_time]] - $launch}]
        puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $port] $figure [get_name $clock] $value \
            [picoseconds [$end slack]]]
    }
}
puts $out "end"
close $out
