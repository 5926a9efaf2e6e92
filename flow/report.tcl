# figures of a stage into PREFIX.txt and its paths into PREFIX_paths.txt
proc report_stage {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $prefix.txt w]
    foreach clock {core_clk fab_clk} {
        set worst 0.0
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            if {[get_name [$path endpoint_clock]] ne $clock} continue
            set slack [$path slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr count
        }
        puts $out [format "%s wns_ps %.1f tns_ps %.1f failing %d" $clock \
            [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
    }
    puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
    }
    puts $out [format "cells %d cell_area_um2 %.1f" $cells $cell_area]
    close $out
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_paths.txt
    report_checks -path_delay min -group_path_count 3 -digits 1 >> ${prefix}_paths.txt
    report_design_area
}

# Pins over their slew or capacitance limit at the loaded corners (Liberty and SDC): the report goes to FILE,
# and the pins are returned.
proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $stream
    return [lsort -unique $pins]
}
