source flow/setup.tcl
read_db $build/3_pins.odb

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, rails on M1 and M2 and straps up to M9
# M6 to M9 are set at 10.8 um, because at 21.6 um the cells alone dropped close to the 3% limit. Over the inner
# data macros, where the buses use about 60% of M6, the M6 straps then take about 7% of its tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cuts break the via spacing rules between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# data macro grids, from the M4 pins through M5 to the core M6
# M5 at 2.7 um halves the thin strap that each pin current runs along before it reaches M6.
set macro_halos [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name data_macros -macro -cells $data_macro -voltage_domains CORE -halo $macro_halos
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}

# A tag macro is only 21.6 um tall, so the core mesh crosses it with one or two M6 straps a net and its current
# crowds into a few V5 vias. Its own M6 straps, four a net, take the current to the core M7.
define_pdn_grid -name tag_macros -macro -cells $tag_macro -voltage_domains CORE -halo $macro_halos
add_pdn_stripe -grid tag_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid tag_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tag_macros -layers {M4 M5}
add_pdn_connect -grid tag_macros -layers {M5 M6}
add_pdn_connect -grid tag_macros -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/4_power.odb
write_def $build/4_power.def
