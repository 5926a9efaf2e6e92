source flow/setup.tcl
read_db $build/8_scan_stitch.odb
read_sdc $func_sdc
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7

# port buffers, ahead of repair
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Every port that switches must now meet buffers alone. Tied outputs, unread inputs and the two clocks, which
# get their tree, are left out.
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fab_clk}} continue
    set masters {}
    foreach iterm [$net getITerms] {
        lappend masters [[[$iterm getInst] getMaster] getName]
    }
    if {[llength [$net getBTerms]] > 1} {
        lappend masters port
    }
    if {[lsearch -regexp $masters {^TIE(HI|LO)}] >= 0} continue
    if {[lsearch -not -regexp $masters {^(BUF|INV|HB)}] >= 0} {
        lappend bare [$bterm getName]
    }
}
if {[llength $bare]} {
    error "detail_place: [llength $bare] ports meet logic with no buffer: [lrange $bare 0 9]"
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# repair with LVT at placement
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair can take out the chains' scan-out buffers along with others that it removes. The chain restitch
# behind the clock tree reconnects them by name, so where it runs they are held during the repair.
if {$scan_restitch} {
    set_dont_touch [get_cells scan_out_buffer_*]
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
if {$scan_restitch} {
    unset_dont_touch [get_cells scan_out_buffer_*]
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_stage $build/9_place

write_db $build/9_place.odb
write_def $build/9_place.def
