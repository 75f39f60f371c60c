# Wire parasitics for estimates, every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is the M2/M3 average, but the tree is routed on
# M4 and up with double spacing. M5 gives the tree builder and the repairs a realistic
# insertion delay.
set_wire_rc -clock -layer M5
