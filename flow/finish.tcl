set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set final $build/$::env(STEPPING)
source flow/settings.tcl

foreach flavor $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $build/12_1_eco.odb

# Every row is filled and the taps stay. Decap cells fill the wide gaps, which keeps the fill to about a tenth of
# the instances that plain fillers take, but their M1 can break spacing to wires that are routed already. The
# router therefore checks the filled block and mends what it finds.
# Each flavor's cells take fill of their own implant.
set fillers {}
foreach flavor $vt_flavors {
    set suffix [dict get {LVT L SLVT SL} $flavor]
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$suffix
    }
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/13_finish_drc.rpt -verbose 1

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
    error "finish: $unplaced instances are not placed"
}

write_db $build/13_finish.odb
write_db $final/refx.odb
write_def $final/refx.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $final/refx.v
