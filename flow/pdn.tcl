source [file join [file dirname [info script]] common.tcl]

read_db $results/3_taps.odb

# supplies
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# core grid
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch -offset $strap_met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch -offset $strap_met5_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# The macros carry their supplies on met4 rings under the met5 straps, so their grid only adds vias.
define_pdn_grid -name sram -macro -cells [list $pull_master $push_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $results/4_pdn.odb
