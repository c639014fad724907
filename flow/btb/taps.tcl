# Lubango-BTB taps

source [file join [file dirname [info script]] common.tcl]
load_stage pins

# Rows are cut around the macro halos. Pieces narrower than a few sites
# beside the band would get end caps but no tap, so they are dropped.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $tap_halo -halo_width_y $tap_halo -row_min_width $tap_row_min_width

save_stage taps
