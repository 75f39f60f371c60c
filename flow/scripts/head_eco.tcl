# Hold and port-buffer ECO on the routed head
# Run through the flow's 'make run' in variant eco. It reads the routed database of
# HEAD_ECO_FROM and writes 6_1_fill.odb of its own variant for the final report.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(HEAD_ECO_FROM)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

# Shift-mode constraints
# The test clock drives both trees, so every same-clock hold check of the functional
# mode is here too, and so are the ones that only shift has: the tester's reset removal
# at the reset synchronizers and the core_clk to head_clk flops, which the functional
# mode leaves to the synchronizers.
# The parasitics come first, since the port budgets are taken from the built tree's
# mean arrival when the constraints are read.
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(HEAD_ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max
report_check_types -min_delay -violators -format end

# Ports with no buffer
# Setup repair took the buffers off a few scan ports (its unbuffer move). Each gets a
# BUFx2 again, beside the port's pin. scan_en and test_mode are constants in every
# mode and keep their own buffer trees.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {scan_en test_mode}} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name eco_port_buffer_$port_index -net_name eco_port_net_$port_index
  utl::info FLW 960 "port [$bterm getName] buffered"
  incr port_index
}

# Hold
# The margin leaves 5 ps for flat timing at the top, which reads a block's hold 4 to 6 ps
# worse than the block alone.
repair_timing -hold -hold_margin 6 -verbose

# Legal placement, with new and resized cells moving first
detailed_placement
check_placement -verbose
global_connect

# Routing again
# A first run that took the wires off the nets of new and moved cells only stopped in
# detailed routing on a pin without an access point (DRT-1231) on an untouched flop,
# so every signal net loses its wires and the router follows the new global route.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
