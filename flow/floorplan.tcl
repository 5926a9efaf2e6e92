source flow/setup.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design refx
read_sdc $func_sdc
source $platform/setRC.tcl

# area with every flop as its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline at the starting utilization and aspect, on whole rows and sites
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
if {[llength $core_size]} {
    lassign $core_size core_width core_height
}
set center_width [expr {$core_width - 2 * $group_width - $west_end - $east_end}]
set macro_margin [expr {($core_height - $data_height) / 2 - $macro_halo}]
puts [format "floorplan: cells with scan %.1f um2, macros %.1f um2, core %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height]
puts [format "floorplan: tile %.2f um, group %.2f um, center %.2f um, rows above and below the macros %.2f um" \
    $tile_width $group_width $center_width $macro_margin]
if {$center_width < 50.0 || $macro_margin < 8.0} {
    error "floorplan: the outline leaves too little room beside the macro groups"
}

set edge 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $edge}] [expr {$core_height + 2 * $edge}]] \
    -core_area [list $edge $edge [expr {$core_width + $edge}] [expr {$core_height + $edge}]]
source $platform/openRoad/make_tracks.tcl

set report [open $build/floorplan.txt w]
puts $report "cell_area_um2 $cell_area"
puts $report "macro_area_um2 $macro_area"
puts $report "core_width_um $core_width"
puts $report "core_height_um $core_height"
puts $report "utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]"
close $report

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
