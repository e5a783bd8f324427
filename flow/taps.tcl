# Taps, end caps and the rows beside the macros

# Rows stop 2 um short of every macro, which keeps cells out of the macros' halos, and
# no row segment shorter than 14 um is kept, so every row has room for its taps.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
