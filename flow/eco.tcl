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

read_db $build/12_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_placement_padding -global -left 1 -right 1
set_routing_layers -signal M2-M7 -clock M4-M7

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl
report_stage $build/12_1_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/12_1_eco_before_electrical.txt

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted routes
global_route -start_incremental

# clock gates hung again
# The tree builder can hang a clock gate on a leaf far from it. In a0 the line gate of port 0's write intake
# entry 3 sat 72.7 um from its leaf, behind a detour through a second leaf, while the other fifteen line gates
# hang within a few um of theirs, and that entry's line registers, which take the port's write data, reached
# 59.4 ps past the mean arrival of core_clk at SS in sign-off, against the port registers' limit of 50. Each gate
# that the settings name moves to the nearest buffer of its clock's ungated tree, whose names end in the clock's.
set rehung 0
foreach pair $tree_rehang_gates {
    lassign $pair gate_name clock_name
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "eco: no clock gate $gate_name"
    }
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_*_$clock_name" [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no buffer of the $clock_name tree for $gate_name"
    }
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set new_net [[$best findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $new_net
    puts [format "eco: %s moved from %s to %s, %.1f um away" $gate_name [$old_net getName] [$new_net getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr rehung
}

# SRAM clock leaves
# Each SRAM's clock pin and its wire load the leaf that the clock tree stage hung it on, and the worst such leaf
# reached 60.2 ps of clock slew at TT against the limit of 60 (layout 6e). Their drivers take the largest buffer.
set macro_leaves 0
foreach inst [$block getInsts] {
    if {!$tree_hang_macros || ![[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    if {[[[$driver getInst] getMaster] getName] eq "BUFx24_ASAP7_75t_L"} continue
    replace_cell [get_cells [[$driver getInst] getName]] BUFx24_ASAP7_75t_L
    incr macro_leaves
}
puts "eco: $macro_leaves SRAM clock leaves driven by BUFx24"

# bare input ports
# Setup repair at placement removes buffers in its way, port buffers among them, and in one c0 build two core
# inputs then met logic directly. Holding the port nets through that repair, or buffering them again right after
# it, cost that build over 50 ps of setup on global routes, so such an input gets its buffer back here.
set again 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in {core_clk fab_clk}} continue
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[lsearch -regexp $masters {^TIE(HI|LO)}] >= 0} continue
    if {[lsearch -not -regexp $masters {^(BUF|INV|HB)}] < 0} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name port_buffer_again_$again -net_name port_net_again_$again
    incr again
}
puts "eco: $again input ports buffered again"
# The function-mode repairs keep the setup margin of the settings, where one is set, so that hold buffers
# are not put on a path that sign-off reads as failing.
set setup_margin_args [expr {$extracted_setup_margin > 0 ? [list -setup_margin $extracted_setup_margin] : {}}]
repair_design
repair_timing -setup -repair_tns 100 {*}$setup_margin_args
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $extracted_hold_margin {*}$setup_margin_args

# In shift both clock ports carry the test clock, so each synchronizer's first stage gets a hold check from the
# other domain's flop that function mode does not make, and the repair above does not see it. A delay cell in
# front of each first stage holds it at every corner.
set sync_stages [get_cells {*u_rd_to_wr.first* *u_wr_to_rd.first* u_miss.u_core_rst_sync.first* u_miss.u_fab_rst_sync.first*}]
set sync_index 0
foreach stage $sync_stages {
    insert_buffer -buffer_cell HB3xp67_ASAP7_75t_L -load_pins [get_pins [get_full_name $stage]/D] \
        -buffer_name sync_hold_$sync_index -net_name sync_hold_net_$sync_index
    incr sync_index
}
puts "eco: $sync_index synchronizer first stages delayed"
set_dont_use $hold_cells

# hold buffers load the nets that the first repair left just inside the slew limit
repair_design

# Shift times the crossing FIFOs' words, the synchronizers and the scan inputs against one test clock, with
# hold checks that function mode does not make. A check between two registers of one domain is timed in both
# modes on the same clock path and was met above. Those checks, and the checks into functional outputs, are set
# false in this session while the shift constraints are read, so that the wider margin buffers only what shift
# alone times and no functional path pays for it. A functional input is not among them: its
# budget counts from the mean arrival of the test clock over both trees, not of its own clock, and shift drives
# it from a stronger cell, so its hold differs between the modes. On the a0 laid out with the agreed pins,
# sign-off read the core ports' write data into the write-intake line registers, whose clock comes late through
# a line gate, 13.2 ps short of hold in shift at SS where function mode missed by 5.9 ps at FF. Sign-off read
# the crossing endpoints up to 5 ps worse than this session (layout 6b), hence the margin of 10 ps.
set same_domain_ends {}
foreach clock {core_clk fab_clk} {
    set starts [all_registers -clock $clock -cells]
    set data_pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {![regexp {/(SI|SE)$} [get_full_name $pin]]} { lappend data_pins $pin }
    }
    lappend same_domain_ends [list $starts $data_pins]
}
set functional_outputs [get_ports -filter "direction == output" {cp* cfg* axi*}]

read_sdc $shift_sdc
set_propagated_clock [all_clocks]
foreach pair $same_domain_ends {
    set_false_path -hold -from [lindex $pair 0] -to [lindex $pair 1]
}
set_false_path -hold -to $functional_outputs
report_worst_slack -min -digits 1 > $build/12_1_eco_shift_hold_before.txt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $shift_hold_margin
set_dont_use $hold_cells
report_worst_slack -min -digits 1 > $build/12_1_eco_shift_hold.txt

# read_sdc adds to the constraints in force, so this session's exceptions go before the functional
# constraints come back for the reports
foreach pair $same_domain_ends {
    unset_path_exceptions -hold -from [lindex $pair 0] -to [lindex $pair 1]
}
unset_path_exceptions -hold -to $functional_outputs
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The shift repair saw setup against the test clock's 10 ns, so a delay cell on a net that a functional path
# shares can take that path's slack (d0, beat FIFO read into the fill lines). Where function mode then misses,
# setup is repaired once more with every delay cell held.
if {$shift_setup_repair && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $extracted_setup_margin} {
    set delay_cells [get_cells -quiet -filter "ref_name =~ HB*" *]
    set_dont_touch $delay_cells
    repair_timing -setup -repair_tns 100 {*}$setup_margin_args
    unset_dont_touch $delay_cells
}

detailed_placement
global_route -end_incremental

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { incr changed }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $changed)}]
puts "eco: $changed cells new or resized, $removed cells removed"

# A route with nothing changed costs as much as a full one, so it runs only after edits.
if {$changed || $removed || $rehung} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/12_1_eco_drc.rpt -verbose 1
    if {[check_antennas -report_file $build/12_1_eco_antenna.rpt] > 0} {
        repair_antennas -jumper_only
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/12_1_eco_drc.rpt -verbose 1
        check_antennas -report_file $build/12_1_eco_antenna.rpt
    }
}

write_db $build/12_1_eco.odb

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build/12_1_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/12_1_eco_electrical.txt
