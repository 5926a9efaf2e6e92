source flow/setup.tcl
read_db $build/7_spares.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_units.tcl

# chains 0 to 6 share the core domain in strips west to east, chain 7 takes the fabric domain
proc place_of {unit} {
    set box [[lindex $unit 0] getBBox]
    list [$box xMin] [$box yMin]
}
set core_units {}
set fab_units {}
foreach unit $units {
    set x [lindex [place_of $unit] 0]
    if {$domain([lindex $unit 0]) eq "core"} {
        lappend core_units [list $x $unit]
    } else {
        lappend fab_units [list $x $unit]
    }
}
set core_units [lsort -integer -index 0 $core_units]
set per_chain [expr {int(ceil([llength $core_units] / 7.0))}]
set strips {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend strips [lmap item [lrange $core_units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $item 1}]
}
lappend strips [lmap item $fab_units {lindex $item 1}]

# each strip in bands 10 um high, alternately west to east and east to west
set band [expr {round(10.0 * $dbu)}]
set chains {}
foreach strip $strips {
    set keyed {}
    foreach unit $strip {
        lassign [place_of $unit] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set last [lindex $ordered end]
    if {[llength $last] == 1 && [info exists first_stage([lindex $last 0])]} {
        error "scan_stitch: a chain would end on a synchronizer's first stage"
    }
    lappend chains [concat {*}$ordered]
}

# wiring, scan_in to SI and QN to the next SI; each scan_out gets a buffer from the last QN in place of its tie
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build/scan_chains.txt w]
set chain 0
foreach flops_in_chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach inst $flops_in_chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $out_net]
    if {$driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set box [[lindex $flops_in_chain end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    set domain_name [expr {$chain < 7 ? "core" : "fab"}]
    puts $report "chain $chain $domain_name [llength $flops_in_chain]"
    puts "scan_stitch: chain $chain, $domain_name domain, [llength $flops_in_chain] flops"
    incr chain
}
close $report
global_connect

write_db $build/8_scan_stitch.odb
write_def $build/8_scan_stitch.def
