# holds a placed layout (CHECK_DEF) and the flow's settings to the floorplan and scan targets
set platform $::env(PLATFORM_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
        fakeram_256x128.lef fakeram7_128x64.lef] {
    read_lef $platform/lef/$lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "check_floorplan: FAIL: $text"
}
proc um {value} {
    expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set core_low_x [$die xMax]
set core_low_y [$die yMax]
set core_high_x [$die xMin]
set core_high_y [$die yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_low_x [expr {min($core_low_x, [$box xMin])}]
    set core_low_y [expr {min($core_low_y, [$box yMin])}]
    set core_high_x [expr {max($core_high_x, [$box xMax])}]
    set core_high_y [expr {max($core_high_y, [$box yMax])}]
}
if {![llength [$block getRows]]} {
    fail "the layout has no rows"
    set core_area 1.0
} else {
    set core_area [expr {[um [expr {$core_high_x - $core_low_x}]] * [um [expr {$core_high_y - $core_low_y}]]}]
}

# utilization, cells and taps and macros over the core
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {$cell_area / $core_area}]
puts [format "check_floorplan: utilization %.1f%%" [expr {100 * $utilization}]]
if {$utilization < 0.40 || $utilization > 0.65} {
    fail [format "utilization %.1f%% lies outside 40%% to 65%%" [expr {100 * $utilization}]]
}

# macros: twelve, inside the core, apart, upright and facing the channel of their bank
set halo [expr {round(1.5 * $dbu)}]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set data {}
set tags {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box xMin] < $core_low_x || [$box yMin] < $core_low_y || [$box xMax] > $core_high_x || [$box yMax] > $core_high_y} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {$orient ni {R0 MY}} {
        fail "macro $name is turned $orient, not R0 or MY"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro $name is not fixed"
    }
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {lappend data $inst}
        fakeram7_128x64 {lappend tags $inst}
        default {fail "macro $name is of an unknown kind"}
    }
}
if {[llength $data] != 8 || [llength $tags] != 4} {
    fail "expected 8 data and 4 tag macros, found [llength $data] and [llength $tags]"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
foreach inst $data {
    set box [$inst getBBox]
    set bank [join [lrange [split [$inst getName] .] 0 end-2] .]
    set tag ""
    foreach other $tags {
        if {[join [lrange [split [$other getName] .] 0 end-2] .] eq $bank} {
            set tag $other
        }
    }
    if {$tag eq ""} {
        fail "data macro [$inst getName] has no tag macro in its bank"
        continue
    }
    set tag_x [[$tag getBBox] xCenter]
    if {[$inst getOrient] eq "MY" && $tag_x < [$box xMax]} {
        fail "data macro [$inst getName] has its pins away from the channel"
    }
    if {[$inst getOrient] eq "R0" && $tag_x > [$box xMin]} {
        fail "data macro [$inst getName] has its pins away from the channel"
    }
}
set banks [lsort -dictionary -unique [lmap inst $tags {join [lrange [split [$inst getName] .] 0 end-2] .}]]
foreach bank $banks side {west west east east} {
    foreach inst $tags {
        if {[join [lrange [split [$inst getName] .] 0 end-2] .] ne $bank} continue
        set west [expr {[[$inst getBBox] xCenter] < $middle}]
        if {$west != ($side eq "west")} {
            fail "bank $bank is not in the $side group"
        }
    }
}

# keep-outs: no cell within the halo of a macro
foreach inst $cells {
    if {![$inst isPlaced]} {
        fail "cell [$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
            fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# spares: at least 1.5% of the cell area, and no row site more than 30 um from a spare flop
set spare_area 0.0
set logic_area 0.0
set spare_flops {}
set spare_groups {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^spare_g([0-9]+)_sdfhx1} [$inst getName] -> group]} {
        set spare_area [expr {$spare_area + $area}]
        set box [$inst getBBox]
        lappend spare_flops [list [$box xCenter] [$box yCenter]]
        dict set spare_groups $group 1
    } elseif {[string match spare_g* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
if {$spare_area < 0.015 * $logic_area} {
    fail [format "spares take %.2f%% of the cell area, less than 1.5%%" [expr {100 * $spare_area / max($logic_area, 1.0)}]]
}
set reach [expr {30.0 * $dbu}]
set far 0
set row_index 0
foreach row [$block getRows] {
    if {[incr row_index] % 10} continue
    set box [$row getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {5 * $dbu}]} {
        set near 0
        foreach flop $spare_flops {
            if {hypot($x - [lindex $flop 0], [$box yMin] - [lindex $flop 1]) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr far
            set far_place [format "(%.1f, %.1f)" [um $x] [um [$box yMin]]]
        }
    }
}
if {$far} {
    fail "$far sampled sites lie more than 30 um from a spare flop, such as $far_place"
}
puts [format "check_floorplan: %d spare groups, %.2f%% of the cell area" [dict size $spare_groups] \
    [expr {100 * $spare_area / max($logic_area, 1.0)}]]

# pin sides
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMax] >= [$die yMax]} { return [list north [$box xCenter]] }
        if {[$box yMin] <= [$die yMin]} { return [list south [$box xCenter]] }
        if {[$box xMin] <= [$die xMin]} { return [list west [$box yCenter]] }
        if {[$box xMax] >= [$die xMax]} { return [list east [$box yCenter]] }
        return [list inside 0]
    }
    return [list none 0]
}
set rules {
    cp0_* north west  cp1_* north east  cp2_* south west  cp3_* south east
    cfg_* west any  axi_* east any
    core_clk north any  core_rst_n north any  scan_en north any
    fab_clk east any  fab_rst_n east any  scan_in?7? east any  scan_out?7? east any
    scan_in* south any  scan_out* south any
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [side_of $bterm] side place
    set matched 0
    foreach {pattern edge half} $rules {
        if {![string match $pattern $name]} continue
        set matched 1
        if {$side ne $edge} {
            fail "pin $name is on the $side edge, not $edge"
        } elseif {$half eq "west" && $place > $middle || $half eq "east" && $place < $middle} {
            fail "pin $name is not over the $half half"
        }
        break
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {!$matched} {
        fail "pin $name has no rule"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "pin $name is above M7"
            }
        }
    }
}

# scan chains, traced back from each scan_out through SI
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc through_buffers {net} {
    while {1} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop $inst] }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        } else {
            return [list gate $inst]
        }
    }
}
proc domain_of {inst} {
    lassign [through_buffers [[$inst findITerm CLK] getNet]] kind source
    expr {$kind eq "port" ? $source : "none"}
}

set flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        fail "flop [$inst getName] is not a scan flop"
    }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain < 7 ? "core_clk" : "fab_clk"}]
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        fail "scan_out\[$chain\] is missing"
        continue
    }
    lassign [through_buffers [$port getNet]] kind inst
    if {$kind ne "flop"} {
        fail "scan_out\[$chain\] is not driven by a scan flop"
        continue
    }
    lassign [through_buffers [[$inst findITerm D] getNet]] source_kind source
    if {$source_kind eq "port" && $source in {core_rst_n fab_rst_n} ||
        $source_kind eq "flop" && [domain_of $source] ne [domain_of $inst]} {
        fail "chain $chain ends on the synchronizer's first stage [$inst getName]"
    }
    set length 0
    while {$kind eq "flop"} {
        if {[info exists seen($inst)]} {
            fail "chain $chain runs into a loop at [$inst getName]"
            break
        }
        set seen($inst) 1
        incr length
        if {[domain_of $inst] ne $want} {
            fail "chain $chain holds [$inst getName] of the [domain_of $inst] domain"
        }
        lassign [through_buffers [[$inst findITerm SI] getNet]] kind next
        if {$kind eq "port" && $next ne "scan_in\[$chain\]"} {
            fail "chain $chain starts at $next"
        } elseif {$kind ni {port flop}} {
            fail "chain $chain breaks at [$inst getName]"
        }
        set inst $next
    }
    puts "check_floorplan: chain $chain, $length flops"
    incr chained $length
}
if {$chained != $flops} {
    fail "[expr {$flops - $chained}] of $flops scan flops are on no chain"
}

# routing layers set in the flow: signals and clocks end at M7, and M8 and M9 carry supply alone
set settings 0
foreach script [glob flow/*.tcl] {
    set text [read [set file [open $script]]]
    close $file
    foreach {line kind layers} [regexp -all -inline -- {set_routing_layers[^\n]*-(signal|clock)\s+(\S+)} $text] {
        incr settings
        if {![regexp {^M[1-7]-M7$} $layers]} {
            fail "$script routes ${kind}s on $layers, which does not end at M7"
        }
    }
}
if {!$settings} {
    fail "no flow script sets the routing layers"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
