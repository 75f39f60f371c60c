# Well taps and end caps

# A tap every 25 um in a checkerboard keeps every cell within the kit's 30 um of one.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
