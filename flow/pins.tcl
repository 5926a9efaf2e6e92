source flow/setup.tcl
read_db $build/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set middle [expr {$die_width / 2}]

# At 0.08 um a pin, each core's pins stay over the center and end short of the corners of the macro groups.
set pin_pitch 0.08

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# core ports over their halves, counted from the middle of the edge outward
foreach port {cp0 cp1 cp2 cp3} edge {top top bottom bottom} side {-1 1 -1 1} {
    set names [ports_like [list ${port}_*]]
    set length [expr {[llength $names] * $pin_pitch}]
    set near [expr {$middle + $side * 3.0}]
    set far [expr {$near + $side * $length}]
    set low [expr {min($near, $far)}]
    set high [expr {max($near, $far)}]
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}

# clocks and controls of the core domain in the middle of the north edge
set_io_pin_constraint -pin_names {core_clk core_rst_n scan_en} \
    -region top:[expr {$middle - 3.0}]-[expr {$middle + 3.0}]

# Chains 0 to 6 are stitched in strips of the core from west to east, so each chain's pins sit on the south edge
# under its own strip.
set core [$block getCoreArea]
set strip [expr {[$core dx] / double($dbu) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
    set center [expr {[$core xMin] / double($dbu) + ($chain + 0.5) * $strip}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region bottom:[expr {$center - 2.0}]-[expr {$center + 2.0}]
}

# configuration on the west edge, memory reads and the fabric domain on the east edge
set_io_pin_constraint -pin_names [ports_like {cfg_*}] -region left:*
set_io_pin_constraint -pin_names [concat [ports_like {axi_*}] {fab_clk fab_rst_n scan_in[7] scan_out[7]}] \
    -region right:*

if {$pin_order_file eq ""} {
    place_pins -hor_layers M4 -ver_layers {M5 M7} -corner_avoidance 4.0
} else {
    # Every pin goes where the agreed pin order puts it, on its layer and with the shape that place_pins gives
    # that layer (in database units about the pin's place), so that the block can stand in for a released one.
    set pin_boxes {M4 {-42 -12 42 12} M5 {-12 -42 12 42} M7 {-16 -34 16 35}}
    set tech [[ord::get_db] getTech]
    set placed 0
    set stream [open $pin_order_file]
    foreach line [split [read $stream] "\n"] {
        set fields [split $line ,]
        if {[string match #* $line] || [llength $fields] != 5 || [lindex $fields 0] eq "edge"} continue
        lassign $fields edge name layer x y
        set bterm [$block findBTerm $name]
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        lassign [dict get $pin_boxes $layer] low_x low_y high_x high_y
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $low_x}] [expr {$y + $low_y}] \
            [expr {$x + $high_x}] [expr {$y + $high_y}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $stream
    if {$placed != [llength [$block getBTerms]]} {
        error "pins: $pin_order_file places $placed of [llength [$block getBTerms]] ports"
    }
}

source flow/pin_order.tcl
write_pin_order $build/refx_pins.csv

write_db $build/3_pins.odb
write_def $build/3_pins.def
