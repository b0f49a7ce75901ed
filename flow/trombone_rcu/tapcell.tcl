# Top tap cells

# Place taps as the kit's own step does, but drop the row pieces narrower
# than TAP_ROW_MIN_WIDTH, which no cell can use: those in the channels
# between the lanes and the strips beside the SRAMs
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)
