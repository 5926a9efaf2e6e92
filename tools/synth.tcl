# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# libraries
# Further flavors of logic cells (SLVT) go into SYNTH_EXTRA_VT. Flops and clock gates come from LVT alone,
# because gatesyn mixes every flavor that it reads and the scan swap knows only the LVT flops.
set flavors [list LVT]
if {[info exists ::env(SYNTH_EXTRA_VT)]} {
    lappend flavors {*}$::env(SYNTH_EXTRA_VT)
}
foreach flavor $flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {"SLVT" in $flavors} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

set_thread_count $::env(FLOW_THREADS)

# cells
# DFFHQx4 has no scan twin, and the layout turns every flop into SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_tie_cells -per_port

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The needed-row adder stays one module so that the second stepping can tie its carry high by metal alone.
set_keep_hierarchy -ports needed_row

# clock gates come from the RTL only
set_clock_gating -off

read_rtl -top refx -language 1364-2005 {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/refx.v
