source [file join [file dirname [info script]] common.tcl]

read_db $results/2_scan.odb

tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

write_db $results/3_taps.odb
