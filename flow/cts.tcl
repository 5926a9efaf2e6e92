set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
source flow/settings.tcl

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavor $vt_flavors {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib.gz]
        }
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

read_db $build/9_place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
# Hold cells abutted without this left M1 corner-spacing faults beside the macros that the router could not clear.
set_placement_padding -global -left 1 -right 1

# The platform prices clock wires at 51 ohm/um, but the trunks are routed on M5, which has 19.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of their registers. Their
# clock pins are taken off the net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {!$tree_hang_macros || ![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]

    # a clock gate that serves this SRAM alone is hung with it
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && $driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] \
            && [llength [[$pin getNet] getITerms]] == 2} {
        set pin [[$driver getInst] findITerm CLK]
    }
    lappend macro_clocks $pin
    $pin disconnect
}

# BUFx12 through the tree and BUFx24 at the root drive the long M5 trunks across the 510 um core with little
# insertion delay. The skew bound keeps the port registers of each quadrant close to the mean arrival.
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
    -max_slew $tree_max_slew -max_skew $tree_max_skew -apply_ndr none

# Scan shift drives both clock ports from one test clock, and the fab_clk tree alone would reach its registers
# about 150 ps before the core_clk tree. Every path from the fabric side into the core domain then misses hold in
# shift. Buffers ahead of the fab_clk tree bring its mean latency up to that of the core_clk tree.
proc clock_arrivals {pins clock corner} {
    set found {}
    foreach pin $pins {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

estimate_parasitics -placement
set core_arrivals [clock_arrivals [all_registers -clock core_clk -edge_triggered -clock_pins] core_clk slow]
set core_mean [expr {[tcl::mathop::+ {*}[dict values $core_arrivals]] / [dict size $core_arrivals]}]
set fab_port_net [[$block findBTerm fab_clk] getNet]
for {set count 0} {$count < 16} {incr count} {
    set fab_arrivals [clock_arrivals [all_registers -clock fab_clk -edge_triggered -clock_pins] fab_clk slow]
    set fab_mean [expr {[tcl::mathop::+ {*}[dict values $fab_arrivals]] / [dict size $fab_arrivals]}]
    puts [format "cts: mean latency core_clk %.1f ps, fab_clk %.1f ps after %d delay buffers" $core_mean $fab_mean $count]
    if {$core_mean - $fab_mean < 15.0} break
    insert_buffer -net [$fab_port_net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name fab_delay \
        -net_name fab_delay
    estimate_parasitics -placement
}

# hang each SRAM on the ungated leaf net whose buffer is nearest its clock pin
proc ungated_leaf {net root} {
    while {1} {
        if {[$net getName] eq $root} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set net [$term getNet] }
        }
    }
}

set leaves {}
foreach clock_pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    if {![ungated_leaf $net core_clk]} continue
    set driver [[$net getFirstOutput] getInst]
    dict set leaves [$net getName] [list $net {*}[$driver getLocation]]
}

# Each macro takes the nearest leaf that holds no other macro. With the nearest leaf alone, the tag and the
# high data macro of bank 3 shared one leaf, whose clock slew reached 69 ps at TT against the limit of 60.
set dbu [$block getDbUnitsPerMicron]
set report [open $build/11_cts_macros.txt w]
set taken {}
foreach pin $macro_clocks {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    dict for {leaf place} $leaves {
        if {[dict exists $taken $leaf]} continue
        lassign $place net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    dict set taken [$best getName] 1

    # An SRAM's own gate takes the net above the leaf, so that its delay stands in for the leaf buffer's and the
    # SRAM is clocked with the registers that read and write it.
    if {$tree_gate_above_leaf && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
        foreach term [[[$best getFirstOutput] getInst] getITerms] {
            if {[$term isInputSignal]} { set best [$term getNet] }
        }
    }
    $pin connect $best
    if {$tree_macro_gate ne "" && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
        replace_cell [get_cells [[$pin getInst] getName]] $tree_macro_gate
    }
    puts $report [format "%s %s %.1f" [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $report

if {$scan_restitch} {
    source flow/scan_restitch.tcl
}

# timing repair against the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# The platform bars the HB delay cells with the other weak cells, but they pad hold with far fewer cells than
# buffers do.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# skew at the port registers, each at its own corner, against the mean of every register of the clock
estimate_parasitics -placement
set port_paths [concat \
    [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] \
    [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 10 -slack_max 1e9]]
set port_registers {}
foreach path $port_paths {
    foreach end [list [$path startpoint] [$path endpoint]] {
        if {[get_property $end is_port]} continue
        foreach pin [get_pins -of_objects [$end instance] -filter "is_register_clock"] {
            dict set port_registers [get_full_name $pin] $pin
        }
    }
}

set report [open $build/11_cts_skew.txt w]
puts $report "clock corner registers port_registers mean_ps port_min_ps port_max_ps worst_gap_ps"
foreach clock {core_clk fab_clk} {
    foreach corner {slow fast} {
        set everything [clock_arrivals [all_registers -clock $clock -edge_triggered -clock_pins] $clock $corner]
        set mean [expr {[tcl::mathop::+ {*}[dict values $everything]] / [dict size $everything]}]
        set at_ports {}
        foreach name [dict keys $port_registers] {
            if {[dict exists $everything $name]} { lappend at_ports [dict get $everything $name] }
        }
        set low [tcl::mathfunc::min {*}$at_ports]
        set high [tcl::mathfunc::max {*}$at_ports]
        puts $report [format "%s %s %d %d %.1f %.1f %.1f %.1f" $clock $corner [dict size $everything] \
            [llength $at_ports] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
    }
}

# every register clock pin reached by a tree, the spare flops' too
set clocked {}
foreach clock {core_clk fab_clk} {
    set clocked [dict merge $clocked [clock_arrivals [all_registers -clock $clock -clock_pins] $clock slow]]
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
}
puts $report "registers_clocked [dict size $clocked] unclocked [llength $unclocked] [lrange $unclocked 0 9]"
close $report
report_clock_skew -digits 1

source flow/report.tcl
report_stage $build/11_cts

if {[llength $unclocked]} {
    error "cts: [llength $unclocked] register clock pins have no tree"
}
write_db $build/11_cts.odb
