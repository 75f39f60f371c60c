# Timing repair on the routed top, first session: hold in shift
# Run through the flow's 'make run' in the round's variant (eco on the routed database,
# eco2 on the result of that round). It reads the database of TOP_ECO_FROM and the
# sign-off's extraction of it (TOP_ECO_SPEF_DIR with SS.spef and FF.spef), writes what the
# round starts from to 6_0_eco_before.tcl (each cell's place and footprint, each net's
# pins, and functional setup), repairs hold under the shift constraints and writes
# 6_0_eco_shift.odb, on which top_eco.tcl makes the functional repairs.
#
# The functional constraints hold scan_en at 0, so the paths that the scan flops capture
# in shift (scan links, scan ports, reset removal) are repaired here under the shift
# constraints. OpenSTA crashed in enqueueRefPinInputDelays with both modes read in one
# timer, so the timer is cleared between them (sta::clear_sta), and sdc.tcl then forgets
# the reference pins that it refuses to replace. With the timer cleared after a repair,
# the next repair stopped with ORD-2018 (a pin that is no pin) when the cleared one had
# changed nothing: the shift pass of the second round on the top of 8db1e1e found no hold
# to repair, and the slew repair after it stopped, while the first round's shift pass
# buffered 54 paths and the round went on (run record 31). The resizer's own lists of the
# old timing graph are the likely cause, not traced in its source. So the timer is
# cleared once here, before any repair, and the functional repairs run in a session of
# their own.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] top_eco_common.tcl]

top_eco_open $::env(TOP_ECO_FROM)/6_final.odb
top_eco_snapshot

# Functional setup before the pass, which top_eco.tcl compares with after it
read_mode constraints/mha_top_func.sdc
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set setup_before [sta::worst_slack_cmd max]
set tns_before [sta::total_negative_slack_cmd max]
set out [open [top_eco_snapshot_file] w]
puts $out "# Written by flow/scripts/top_eco_shift.tcl: the database that the round starts from."
puts $out [list set ::top_eco_locations $::top_eco_locations]
puts $out [list set ::top_eco_net_pins $::top_eco_net_pins]
puts $out [list set ::top_eco_setup_before $setup_before]
puts $out [list set ::top_eco_tns_before $tns_before]
close $out

# Hold in shift
# A scan flop takes SI in shift, so its D checks are off for the pass, which buffers no
# functional path.
sta::clear_sta
set ::clock_arrival::referenced {}
read_parasitics
read_mode constraints/mha_top_shift.sdc
report_worst_slack -min -digits 1
set scan_flops [get_lib_cells */SDF*]
set_disable_timing -from CLK -to D $scan_flops
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_disable_timing -from CLK -to D $scan_flops
report_worst_slack -min -digits 1
drop_changed_wires

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_shift.odb
