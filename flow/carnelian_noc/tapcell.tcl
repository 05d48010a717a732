# Rows keep within 2 um of the macros, as their placement halo does. The default margin took every row out of the
# bands between the north and south SRAMs and the die edge, where the read registers stand at dout1.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2
