# WELL TAPS
# A cell may stand at most 30 um from a tap along either well, so every row
# gets a tap each 25 um and an end cap at both ends, also beside the SRAMs.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
