# ----------------------------------------------------------------------------
# taps.tcl  Row cuts round the macros, end caps and well taps
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
