# TAPS
# Taps every 20 um keep each cell within the kit's 30 um of a tap in both of its wells, and the
# halo keeps rows 2 um off the SRAMs, which stand flush with the core edge.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
