# Well taps
source [file join [file dirname [info script]] load.tcl]

load_stage 2_floorplan

tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $gap_halo -halo_width_y $south_check_channel_halo -row_min_width $narrow_space

save_stage 3_tapcell
