# Taps and end caps

# Keep a 1.5 um halo around the register files, which leaves the 14 um rows of the pin channels their taps.
tapcell \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -distance 25 \
    -halo_width_x 1.5 \
    -halo_width_y 1.5
