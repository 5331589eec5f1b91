# Well taps, with the rows cut around the macros
source flow/settings.tcl
read_libraries
read_db $build_dir/4_macros.odb

# The tap cell also closes every row end, so the short rows in the macro channels keep their taps.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 5_taps
