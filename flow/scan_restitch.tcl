# Sourced by the clock tree stage once the tree stands. A chain link from one flop's QN to the next flop's SI
# has almost no logic delay, so any clock skew between the two flops, and the derate on the clock path that they
# do not share, ends as a hold miss. Chains are therefore stitched again so that neighbours share a leaf.

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The net that reaches each chain's first SI, behind the port buffer and any repair buffers, stays with its
# buffers as the head of the new chain.
set heads {}
set kept {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next ""
        set head 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set head 1
            } elseif {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$head || $next eq ""} break
        dict set kept [$next getName] 1
        set net [[$next findITerm Y] getNet]
    }
    if {!$head} {
        error "scan_restitch: scan_in\[$chain\] reaches no scan input"
    }
    lappend heads $net
}

# undo the stitch of the placement
for {set chain 0} {$chain < 8} {incr chain} {
    [[$block findInst scan_out_buffer_$chain] findITerm A] disconnect
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        $si disconnect
    }
}

# Repair at placement may have buffered a long link. Such buffers now drive nothing and go.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match scan_out_buffer_* [$inst getName]] \
                || [dict exists $kept [$inst getName]] || [$inst isDoNotTouch]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

source flow/scan_units.tcl
puts "scan_restitch: $removed link buffers removed"

# leaves: the net at each unit's clock pin, placed at the centre of its flops
proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

array unset leaf_units
array unset leaf_at_x
array unset leaf_at_y
array unset leaf_count
foreach unit $units {
    set first [lindex $unit 0]
    set leaf [[[$first findITerm CLK] getNet] getName]
    lappend leaf_units($leaf) $unit
    if {![info exists leaf_count($leaf)]} {
        set leaf_at_x($leaf) 0.0
        set leaf_at_y($leaf) 0.0
        set leaf_count($leaf) 0
        set leaf_domain($leaf) $domain($first)
    }
    foreach inst $unit {
        lassign [flop_center $inst] x y
        set leaf_at_x($leaf) [expr {$leaf_at_x($leaf) + $x}]
        set leaf_at_y($leaf) [expr {$leaf_at_y($leaf) + $y}]
        incr leaf_count($leaf)
    }
}
foreach leaf [array names leaf_count] {
    set leaf_at_x($leaf) [expr {$leaf_at_x($leaf) / $leaf_count($leaf)}]
    set leaf_at_y($leaf) [expr {$leaf_at_y($leaf) / $leaf_count($leaf)}]
}

# chains 0 to 6 take the core leaves in strips west to east with about equal flop counts, chain 7 the fabric's
set core_leaves {}
set fab_leaves {}
set core_flops 0
foreach leaf [array names leaf_count] {
    if {$leaf_domain($leaf) eq "core"} {
        lappend core_leaves [list $leaf_at_x($leaf) $leaf]
        incr core_flops $leaf_count($leaf)
    } else {
        lappend fab_leaves $leaf
    }
}
set strips {}
set strip {}
set taken 0
set chain 0
foreach item [lsort -real -index 0 $core_leaves] {
    set leaf [lindex $item 1]
    lappend strip $leaf
    incr taken $leaf_count($leaf)
    if {$chain < 6 && $taken >= ($chain + 1) * $core_flops / 7.0} {
        lappend strips $strip
        set strip {}
        incr chain
    }
}
lappend strips $strip
lappend strips $fab_leaves

# In each strip the leaves go in bands 20 um high, alternately west to east and east to west, and the flops of a
# leaf in nearest-neighbour order from where the chain stands. Units stay whole, so no chain ends on a
# synchronizer's first stage.
set band [expr {20.0 * $dbu}]
set chains {}
foreach strip $strips {
    set keyed {}
    foreach leaf $strip {
        set row [expr {int($leaf_at_y($leaf) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$leaf_at_x($leaf) : $leaf_at_x($leaf)}] $leaf]
    }
    set order {}
    set here {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        set left $leaf_units([lindex $item 2])
        if {$here eq ""} {
            set here [flop_center [lindex $left 0 0]]
        }
        while {[llength $left]} {
            set best 0
            set best_distance 1e18
            set index 0
            foreach unit $left {
                lassign [flop_center [lindex $unit 0]] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order {*}$unit
            set here [flop_center [lindex $unit end]]
        }
    }
    lappend chains $order
}

# wiring, scan_in to SI and QN to the next SI; each scan_out buffer moves beside the chain's new last flop
set report [open $build/scan_chains.txt w]
set chain 0
set leaf_changes 0
foreach flops_in_chain $chains {
    set net [lindex $heads $chain]
    set previous ""
    foreach inst $flops_in_chain {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr leaf_changes
        }
        set previous $leaf
    }
    set buffer [$block findInst scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    set box [[lindex $flops_in_chain end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    set domain_name [expr {$chain < 7 ? "core" : "fab"}]
    puts $report "chain $chain $domain_name [llength $flops_in_chain]"
    puts "scan_restitch: chain $chain, $domain_name domain, [llength $flops_in_chain] flops"
    incr chain
}
puts $report "leaf_changes $leaf_changes"
close $report
puts "scan_restitch: [llength $scan_flops] flops on [array size leaf_count] leaves, $leaf_changes links change leaf"
