# picture of the routed block: PICTURE_DEF in, PICTURE out
set platform $::env(PLATFORM_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef] {
    read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

# M1 to M5 only: the buses on M6 and M7 and the supply mesh on M8 and M9 would hide the cells and channels
set options {}
foreach layer {M6 M7 M8 M9 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$options $::env(PICTURE)
