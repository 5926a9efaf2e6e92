source scripts/layout_tables/session.tcl

# The router's is_macro is false for the SRAMs, so macros are found by their masters in the database.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
}

# Each register clock pin of the clock, midway between early and late so that the derates cancel. Macros and
# clock gates are no sinks of the tree, as in sign-off's mean clock arrival.
proc register_arrivals {clock corner} {
    global macro_masters
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property [get_lib_cells -of_objects $cell] name] in $macro_masters} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    if {![dict size $found]} { error "clock_insertion: no register clock pin of $clock has an arrival at $corner" }
    return $found
}

# registers that the ports feed or are fed by, as the clock-tree stage finds them
set port_paths [concat \
    [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] \
    [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 10 -slack_max 1e9]]
set port_registers {}
foreach path $port_paths {
    foreach end [list [$path startpoint] [$path endpoint]] {
        if {[get_property $end is_port]} continue
        foreach pin [get_pins -of_objects [$end instance] -filter "is_register_clock"] {
            dict set port_registers [get_full_name $pin] 1
        }
    }
}

set out [open $::env(TABLES_OUT).part w]
puts $out "clock\tcorner\tregisters\tmean_ps\tmin_ps\tmax_ps\tport_registers\tport_min_ps\tport_max_ps\tport_gap_ps\tfarthest_port_register"
foreach clock {core_clk fab_clk} {
    foreach corner {SS TT FF} {
        set arrivals [register_arrivals $clock $corner]
        set times [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set gap -1
        set at_ports {}
        foreach name [dict keys $port_registers] {
            if {![dict exists $arrivals $name]} continue
            set time [dict get $arrivals $name]
            lappend at_ports $time
            if {abs($time - $mean) > $gap} {
                set gap [expr {abs($time - $mean)}]
                set farthest $name
            }
        }
        if {![llength $at_ports]} { error "clock_insertion: no port register on $clock" }
        puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%s" $clock $corner [llength $times] \
            $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $at_ports] \
            [tcl::mathfunc::min {*}$at_ports] [tcl::mathfunc::max {*}$at_ports] $gap $farthest]
    }
}
close $out
file rename -force $::env(TABLES_OUT).part $::env(TABLES_OUT)
