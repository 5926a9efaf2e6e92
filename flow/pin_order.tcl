# pin order of the block for its neighbors, one port a line, by edge and then west to east or south to north
proc write_pin_order {file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y >= [$die yMax] - 1000} {
                    set edge north
                    set place $x
                } elseif {$y <= [$die yMin] + 1000} {
                    set edge south
                    set place $x
                } elseif {$x <= [$die xMin] + 1000} {
                    set edge west
                    set place $y
                } else {
                    set edge east
                    set place $y
                }
                lappend rows [list $edge $place [$bterm getName] [[$box getTechLayer] getName] \
                    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]]
            }
        }
    }
    set out [open $file_name w]
    puts $out "edge,port,layer,x_um,y_um"
    foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
        lassign $row edge place name layer x y
        puts $out "$edge,$name,$layer,$x,$y"
    }
    close $out
}
