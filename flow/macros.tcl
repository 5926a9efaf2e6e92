source flow/setup.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# banks by query: the bank is the instance two levels above each macro, in name order
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $data_macro $tag_macro]} continue
    set bank [join [lrange [split [$inst getName] .] 0 end-2] .]
    dict lappend banks $bank [$inst getName]
}
if {[dict size $banks] != 4} {
    error "macros: expected 4 banks, found [dict size $banks]: [dict keys $banks]"
}
set bank_names [lsort -dictionary [dict keys $banks]]

# tiles west to east: bank 0 outer and bank 1 inner in the west group, bank 2 inner and bank 3 outer in the east
set west_group [expr {$core_x + $west_end}]
set east_group [expr {$core_x + $core_width - $east_end - $group_width}]
set tile_x [list \
    [expr {$west_group}] \
    [expr {$west_group + $tile_width + 2 * $macro_halo}] \
    [expr {$east_group}] \
    [expr {$east_group + $tile_width + 2 * $macro_halo}]]

set tile_names {}
set data_y [expr {$core_y + ($core_height - $data_height) / 2}]
set tag_y [expr {$core_y + ($core_height - $tag_height) / 2}]
foreach bank $bank_names x $tile_x {
    set data {}
    set tag {}
    foreach name [dict get $banks $bank] {
        if {[[[$block findInst $name] getMaster] getName] eq $data_macro} {
            lappend data $name
        } else {
            lappend tag $name
        }
    }
    if {[llength $data] != 2 || [llength $tag] != 1} {
        error "macros: bank $bank has [llength $data] data and [llength $tag] tag macros"
    }
    set data [lsort -dictionary $data]

    # west data macro mirrored so that its pins face the channel
    set west_x [expr {$x + $macro_halo}]
    set tag_x [expr {$west_x + $data_width + 2 * $macro_halo + $bank_lane}]
    set east_x [expr {$tag_x + $tag_width + 2 * $macro_halo + $bank_lane}]
    place_macro -macro_name [lindex $data 0] -location [list $west_x $data_y] -orientation MY
    place_macro -macro_name [lindex $tag 0] -location [list $tag_x $tag_y] -orientation R0
    place_macro -macro_name [lindex $data 1] -location [list $east_x $data_y] -orientation R0
    puts [format "macros: %s at x %.3f, %.3f, %.3f" $bank $west_x $tag_x $east_x]
    lappend tile_names $bank
}

# The bank logic stays in the channel of its own tile, because the tag read, compare and write-back share one
# cycle with the macro's access time. The AXI read channel stays in a strip at the east edge beside its pins.
# Placement keeps other cells out of both, so they are kept small.
proc region_for {name low_x low_y high_x high_y patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($low_x * $dbu)}] [expr {round($low_y * $dbu)}] \
        [expr {round($high_x * $dbu)}] [expr {round($high_y * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "macros: no cell matches $patterns for $name"
    }
    puts "macros: region $name holds $count cells"
    return $group
}

# The gates between a bank's macros and its registers carry flat names, so they join the bank by tracing.
# Gates that drive more than 16 pins are shared logic and stay free.
proc is_gate {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]}
}
proc output_fanout {inst} {
    set fanout 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr fanout [llength [[$iterm getNet] getITerms]]
        }
    }
    return $fanout
}
proc add_macro_cones {group macros} {
    set pending {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                lappend pending $iterm
            }
        }
    }
    set count 0
    while {[llength $pending] && $count < 4000} {
        set iterm [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 17} continue
        foreach other [$net getITerms] {
            if {[$iterm isInputSignal] != [$other isOutputSignal]} continue
            set inst [$other getInst]
            if {![is_gate $inst] || [$inst getGroup] ne "NULL" || [output_fanout $inst] > 17} continue
            $group addInst $inst
            incr count
            foreach next [$inst getITerms] {
                if {[$next getNet] ne "NULL" && [$next getSigType] eq "SIGNAL" &&
                    [$next isInputSignal] == [$iterm isInputSignal]} {
                    lappend pending $next
                }
            }
        }
    }
    return $count
}
set bank_index 0
foreach bank $tile_names x $tile_x {
    set cell_prefix [string map {[ \\[ ] \\]} [string map {\\ ""} $bank]]
    set low_x [expr {$x + $data_width + 2 * $macro_halo}]
    set high_x [expr {$x + $tile_width - $data_width - 2 * $macro_halo}]
    set group [region_for bank_$bank_index $low_x $data_y $high_x [expr {$data_y + $data_height}] \
        [list "$cell_prefix.*"]]
    set macros [lmap name [dict get $banks $bank] {$block findInst $name}]
    puts "macros: bank_$bank_index gains [add_macro_cones $group $macros] gates beside its macros"
    incr bank_index
}
set strip 10.0
region_for east_end [expr {$core_x + $core_width - $strip}] $core_y [expr {$core_x + $core_width}] \
    [expr {$core_y + $core_height}] $east_end_cells

# halos
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The backs of neighboring tiles stand two halos apart. That strip is closed to cells because it has no
# pins to serve and its short rows would get no tap.
set gap_low [expr {round(($data_y - $macro_halo) * $dbu)}]
set gap_high [expr {round(($data_y + $data_height + $macro_halo) * $dbu)}]
foreach group_x [list $west_group $east_group] {
    set middle [expr {$group_x + $tile_width + $macro_halo}]
    odb::dbBlockage_create $block \
        [expr {round(($middle - 2 * $macro_halo) * $dbu)}] $gap_low \
        [expr {round(($middle + 2 * $macro_halo) * $dbu)}] $gap_high
}

write_db $build/2_macros.odb
write_def $build/2_macros.def
