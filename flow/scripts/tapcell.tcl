# Rows are cut around each SRAM with the placement halo, and taps go every
# 14 um along the rows that remain.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(DDRC_MACRO_HALO_X) \
  -halo_width_y $::env(DDRC_MACRO_HALO_Y)
