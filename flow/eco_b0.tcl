set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
# the b0 folder, or another one for a changed copy of the edits
set final [expr {[info exists ::env(B0_FINAL_DIR)] ? $::env(B0_FINAL_DIR) : "$build/b0"}]

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_LVT_${tag}_nldm_2*.lib.gz]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

read_db $build/a0/refx.odb
set ::clock_tree_built 1
read_sdc constraints/refx_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    lappend places_before [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]
}

# Pins over their limits in a0, as this session times them, are excused because sign-off can pass a pin that
# this timing reads a few ps over. b0 may add none.
source flow/report.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set a0_violators [electrical_violators $final/eco_electrical_a0.txt]

# rewire the spares
source $final/edits.tcl
global_route -start_incremental
set touched {}
foreach edit $b0_edits {
    lassign $edit action inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_b0: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_b0: no pin $pin on $inst_name"
    }
    # spares and their ties are dont_touch, which also bars rewiring them
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    if {$action eq "connect"} {
        # Only the change's own nets are new. Any other name must be an a0 net, so that edits written from an
        # earlier a0 stop here instead of leaving a floating net.
        set net [$block findNet $net_name]
        if {$net eq "NULL" && [string match b0_* $net_name]} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        } elseif {$net eq "NULL"} {
            error "eco_b0: no net $net_name in a0"
        }
        $iterm connect $net
        dict set touched $net_name $net
    }
    $inst setDoNotTouch $held
}

# Every net whose pins changed loses its wires, so that the router routes it whole.
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
puts "eco_b0: [dict size $touched] nets rewired, $destroyed wires destroyed"

# metal only from here
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $final/eco_drc.rpt -verbose 1
if {[check_antennas -report_file $final/eco_antenna.rpt] > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $final/eco_drc.rpt -verbose 1
    check_antennas -report_file $final/eco_antenna.rpt
}
if {[file size $final/eco_drc.rpt] > 0} {
    error "eco_b0: the route left violations, see $final/eco_drc.rpt"
}

# Placement must come out exactly as in a0, since only layers from M1 up may change.
set moved 0
foreach {name master location orient} $places_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != $cells_before} {
    error "eco_b0: $moved cells moved or changed, [expr {[llength [$block getInsts]] - $cells_before}] added"
}

write_db $final/refx.odb
write_def $final/refx.def
write_verilog -remove_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $final/refx.v

# timing of the rerouted block
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $final/eco
file delete $final/eco_late_fill.txt
foreach net {b0_late_fill_n b0_late_fill_next b0_word_bit1} {
    report_checks -path_delay max -through [get_nets $net] -fields {slew cap} -digits 1 >> $final/eco_late_fill.txt
    report_checks -path_delay min -through [get_nets $net] -digits 1 >> $final/eco_late_fill.txt
}

# A pin over its limit that a0 does not have fails the stage, and the database goes, so that the next run
# builds it again.
set added {}
foreach pin [electrical_violators $final/eco_electrical.txt] {
    if {$pin ni $a0_violators} {
        lappend added $pin
    }
}
if {[llength $added]} {
    file delete $final/refx.odb
    error "eco_b0: [llength $added] pins over their slew or capacitance limit that a0 does not have: [join $added {, }]; see $final/eco_electrical.txt"
}
puts "eco_b0: no pin over its slew or capacitance limit beyond a0's [llength $a0_violators]"
