# Scan chains of mha_top once the flops have places, then supplies
#
# The top's own flops form six core_clk chains and one cfg_clk chain (SCAN_CHAINS in
# the config), ordered by clock gate and then by location (SCAN_ORDER). The heads are
# macros here: their chains stand inside them, on scan_in/scan_out 0 to 15, and this
# script touches none of their pins. Flops with an asynchronous reset, the synchronizers
# among them, have no scan twin and join no chain, so no chain ends on a synchronizer's
# first stage.

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
