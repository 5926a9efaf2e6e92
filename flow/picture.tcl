# picture of the placed block: PICTURE_DEF in, PICTURE out
set platform $::env(PLATFORM_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef] {
    read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

# placement density over the macros and pins, with the supply straps and rails hidden
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $::env(PICTURE)
