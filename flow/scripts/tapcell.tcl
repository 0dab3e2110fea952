# Taps and end caps

# Row pieces narrower than 14 um beside a macro would get no tap, so they are dropped. Macros therefore
# sit flush with the core edge, and the channels between partitions hold no rows.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14
