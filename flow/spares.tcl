source flow/setup.tcl
read_db $build/6_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_clock [[$block findBTerm core_clk] getNet]
set fab_clock [[$block findBTerm fab_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# one unit of the spare mix; a group holds one or more units and one tie cell for their inputs
set unit {SDFHx1 1 NAND2x1 2 NOR2x1 2 INVx2 1 AOI22x1 1 OAI21x1 1 BUFx2 1 XOR2x2 1 TIEHIx1 1}

# group places: a grid whose pitch keeps every site within 30 um of a group
set group_pitch 36.0
set columns [expr {int(ceil($core_width / $group_pitch))}]
set rows [expr {int(ceil($core_height / $group_pitch))}]
set grid_places {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend grid_places [list \
            [expr {$core_x + ($column + 0.5) * $core_width / $columns}] \
            [expr {$core_y + ($row + 0.5) * $core_height / $rows}]]
    }
}

# extra groups beside each needed-row adder and the status register, where the second stepping needs them
proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]
}

set places {}
set adders {}
set netlist [open $::env(NETLIST)]
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*needed_row\s+\\?(\S+)\s*\(} $line -> name]} {
        lappend adders $name
    }
}
close $netlist
if {[llength $adders] != 4} {
    error "spares: expected 4 needed_row instances in the netlist, found [llength $adders]"
}
set adder_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set prefix [lindex [split $name /] 0]
    if {$prefix in $adders && [string first / $name] > 0} {
        dict lappend adder_cells $prefix $inst
    }
}
foreach adder $adders {
    lappend places [centroid [dict get $adder_cells $adder]]
}
set status_flops {}
foreach inst [$block getInsts] {
    if {[string match $::env(STATUS_PATTERN) [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend status_flops $inst
    }
}
if {![llength $status_flops]} {
    error "spares: no status register matches $::env(STATUS_PATTERN)"
}
lappend places [centroid $status_flops]

# grid groups that fall on a macro or its keep-out are dropped
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] / double($dbu) - $macro_halo - 1.0}] \
            [expr {[$box yMin] / double($dbu) - $macro_halo - 1.0}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo + 1.0}] \
            [expr {[$box yMax] / double($dbu) + $macro_halo + 1.0}]]
    }
}
foreach place $grid_places {
    lassign $place x y
    set inside 0
    foreach box $keep_out {
        lassign $box low_x low_y high_x high_y
        if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend places $place
    }
}

# two groups in each lane of every bank channel, a quarter of the data macro height above and below the tag
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tag_macro} continue
    set box [$inst getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set west_x [expr {[$box xMin] / double($dbu) - $macro_halo - $bank_lane / 2}]
    set east_x [expr {[$box xMax] / double($dbu) + $macro_halo + $bank_lane / 2}]
    foreach x [list $west_x $east_x] {
        foreach y [list [expr {$middle_y - $data_height / 4}] [expr {$middle_y + $data_height / 4}]] {
            lappend places [list $x $y]
        }
    }
}

# Dropped groups can leave rows beside a macro uncovered, so every row site that is more than 27 um from a
# group gets one of its own. The 3 um left over is for legalization.
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / double($dbu)}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 2.0}]} {
        set near 0
        foreach place $places {
            if {hypot($x - [lindex $place 0], $y - [lindex $place 1]) <= 27.0} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend places [list $x $y]
        }
    }
}

# Size the groups to 2% of the cell area here. Port buffers, repair, the tree and hold cells add about 18% to
# the cell area by the final layout, where the spares must still be 1.5% of it.
set unit_area 0.0
foreach {cell count} $unit {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    set unit_area [expr {$unit_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set units [expr {int(ceil($spare_share * $cell_area / ([llength $places] * $unit_area)))}]
set spread_units [expr {int(ceil($spare_share * $cell_area / $unit_area))}]

# A group that lands in a region joins its cells, because placement keeps all other cells out of a region.
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
    }
}

set tie_master [$db findMaster $tie_low]
set east_end_x [expr {$core_x + $core_width - $east_end}]
set spare_area 0.0
set group 0
foreach place $places {
    lassign $place x y
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set region_group NULL
    foreach box $region_boxes {
        lassign $box low_x low_y high_x high_y member
        lassign $location at_x at_y
        if {$at_x >= $low_x && $at_x <= $high_x && $at_y >= $low_y && $at_y <= $high_y} {
            set region_group $member
        }
    }
    set tie [odb::dbInst_create $block $tie_master spare_g${group}_tie]
    set tie_net [odb::dbNet_create $block spare_g${group}_tied]
    [$tie findITerm L] connect $tie_net
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    if {$region_group ne "NULL"} {
        $region_group addInst $tie
    }
    set clock [expr {$x > $east_end_x ? $fab_clock : $core_clock}]
    set index 0
    set group_units $units
    if {$spare_spread} {
        set group_units [expr {$spread_units / [llength $places] + ($group < $spread_units % [llength $places])}]
    }
    for {set copy 0} {$copy < $group_units} {incr copy} {
        foreach {cell count} $unit {
            set master [$db findMaster ${cell}_ASAP7_75t_L]
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block $master spare_g${group}_[string tolower $cell]_$index]
                incr index
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        switch [[$iterm getMTerm] getName] {
                            CLK {$iterm connect $clock}
                            SE {$iterm connect $scan_enable}
                            SI {}
                            default {$iterm connect $tie_net}
                        }
                    }
                }
                $inst setLocation {*}$location
                $inst setPlacementStatus PLACED
                if {$region_group ne "NULL"} {
                    $region_group addInst $inst
                }
                if {![string match SDFH* $cell]} {
                    $inst setDoNotTouch 1
                }
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
        }
    }
    incr group
}
puts [format "spares: %d groups, %d units, %.1f um2, %.2f%% of the cell area" \
    $group [expr {$spare_spread ? $spread_units : $group * $units}] $spare_area [expr {100.0 * $spare_area / $cell_area}]]

# Each adder gets a tie cell of its own on its carry, so the metal change can move one adder at a time.
set count 0
foreach adder $adders {
    foreach inst [dict get $adder_cells $adder] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[[$other getInst] getMaster] getName]
                }
            }
            if {$driver ne $carry_tie} continue
            if {![info exists carry($adder)]} {
                set carry_cell [odb::dbInst_create $block [$db findMaster $carry_tie] spare_carry_tie_$count]
                set carry($adder) [odb::dbNet_create $block spare_carry_$count]
                foreach tie_pin [$carry_cell getITerms] {
                    if {[$tie_pin isOutputSignal]} { $tie_pin connect $carry($adder) }
                }
                lassign [centroid [dict get $adder_cells $adder]] x y
                $carry_cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $carry_cell setPlacementStatus PLACED
                $carry_cell setDoNotTouch 1
                incr count
            }
            $iterm disconnect
            $iterm connect $carry($adder)
        }
    }
}
if {$count != [llength $adders]} {
    error "spares: found the carry tie of $count needed_row instances of [llength $adders]"
}
global_connect

write_db $build/7_spares.odb
write_def $build/7_spares.def
