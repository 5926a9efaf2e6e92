source scripts/layout_tables/session.tcl

# the clock ports, the pins of every tree cell and every register clock pin, SRAMs included
set pins [get_ports {core_clk fab_clk}]
set cells [open $::env(TABLES_CELLS)]
gets $cells
while {[gets $cells line] >= 0} {
    lassign [split $line "\t"] clock cell master level parent input output
    set cell [string map {[ {\[} ] {\]}} $cell]
    lappend pins [get_pins $cell/$input] [get_pins $cell/$output]
}
close $cells
set pins [concat $pins [all_registers -clock_pins]]

set out [open $::env(TABLES_OUT).part w]
puts $out "pin\tcorner\tclock\tearly_ps\tlate_ps\tslew_ps"
foreach pin $pins {
    set name [get_full_name $pin]
    foreach corner {SS TT FF} {
        with_output_to_variable arrivals [list report_arrival -scene $corner -digits 3 $pin]
        with_output_to_variable slews [list report_slews -corner $corner -digits 2 $pin]
        if {![regexp {\^ \S+:(\S+)} $slews -> slew]} { error "clock_pins: no rising slew at $name, $corner" }
        foreach line [split $arrivals "\n"] {
            if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
                puts $out "$name\t$corner\t$clock\t$early\t$late\t$slew"
            }
        }
    }
}
close $out
file rename -force $::env(TABLES_OUT).part $::env(TABLES_OUT)
