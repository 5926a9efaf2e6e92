set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
source flow/settings.tcl

# libraries, slow corner
foreach flavor $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram7_128x64.lef]
if {"SLVT" in $vt_flavors} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# sizes in um
set data_macro fakeram_256x128
set tag_macro fakeram7_128x64
set data_width 16.72
set data_height 84.0
set tag_width 16.72
set tag_height 21.6
set macro_halo 1.5
set bank_lane 8.0
set west_end 30.0
set east_end 40.0
set target_utilization 0.46

# 3.9:1 keeps the outline within 3% of 4:1 once rounded to whole rows. A lower ratio gives the rows above and below
# the macro groups more room for the buses that pass the inner tiles, but 3.8:1 rounded to 3.795.
set aspect 3.9
set scan_flop SDFHx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L

# cells held to the east end beside the AXI pins
set east_end_cells {u_miss.u_axi_reader.*}

# A bank tile is two data macros facing each other across a channel that holds the tag macro and two lanes of
# bank logic.
set tile_width [expr {2 * $data_width + $tag_width + 2 * $bank_lane + 4 * $macro_halo}]
set group_width [expr {2 * $tile_width + 2 * $macro_halo}]
