# Timing repair on the built tree

# The port budgets count from the mean clock arrival at our registers, so the
# constraints are read again once the tree exists, and the input and output delays
# then take a reference pin at that arrival.
set ::clock_tree_built 1
source $::env(HEAD_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# Functional hold
# Flat timing at the top reads a block's hold 4 to 6 ps worse than the block alone, so
# functional paths get FUNCTIONAL_HOLD_MARGIN. The scan flops' SI checks are switched off
# for this pass (case analysis on scan_en does not do it), because about 7,300 of the
# 11,500 scan links lie within 5 ps of zero and would each take a buffer. They get
# HOLD_SLACK_MARGIN below.
set scan_flops [get_lib_cells */SDF*]
set_disable_timing -from CLK -to SI $scan_flops
repair_timing -hold -hold_margin $::env(FUNCTIONAL_HOLD_MARGIN) -verbose
unset_disable_timing -from CLK -to SI $scan_flops

# Setup, and hold of the scan links, at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Clock nets on the default rule
# The incremental global route after the hold repair dropped core_clk's double-spacing
# rule for congestion and then stopped on a corrupt edge usage (GRT-0228), so the tree's
# root nets give up the rule here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "Default rule for [$net getName]"
    $net setNonDefaultRule NULL
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
