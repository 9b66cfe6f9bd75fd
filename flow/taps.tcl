# ---------------------------------------------------------------------------
# taps.tcl    Well taps and end caps
# ---------------------------------------------------------------------------

source flow/load.tcl
read_checkpoint 3_pdn

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
check_supply_pins

write_checkpoint 4_taps
