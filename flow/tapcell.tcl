# Rows and taps

# Cut the rows a halo away from every macro, so the halo stays free of cells.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
