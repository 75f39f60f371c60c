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

# Link capture flops after the mean arrival
# Every link input is captured on the falling edge, 850 ps after the reference register
# at head_clk's mean arrival. Setup takes that register's clock late and the capture
# flop's early, 5% each, so with both at the mean 79 link inputs missed setup at SS by up
# to 3.5 ps on the head of f619c75 (a BUFx2 and 9 ps of wire from the pin). Each leaf
# net's capture flops get delay buffers in front of their clock pins until their mean
# lies at least capture_late ps after the clock's mean, well inside the 30 ps within
# which the sign-off wants port registers.
proc capture_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  return $pins
}

proc capture_offset {} {
  set latencies [dict get [::clock_arrival::latencies] head_clk]
  set all {}
  set capture {}
  dict for {pin corners} $latencies {
    if {![dict exists $corners slow]} {
      continue
    }
    set time [expr {[dict get $corners slow] * 1e12}]
    lappend all $time
    if {[string match SDFL* [get_property [$pin instance] ref_name]]} {
      lappend capture $time
    }
  }
  if {![llength $capture]} {
    utl::error FLW 990 "no falling-edge link capture flop on head_clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set capture_mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
  return [expr {$mean - $capture_mean}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_delay_cell BUFx4_ASAP7_75t_SL
set capture_late 12.0
set capture_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set offset [capture_offset]
  utl::info FLW 991 [format "link capture flops %+.1f ps from head_clk's mean arrival" [expr {-$offset}]]
  if {-$offset >= $capture_late} {
    break
  }
  set groups [dict create]
  foreach iterm [capture_clock_pins] {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net iterms} $groups {
    set x 0
    set y 0
    set loads {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      lappend loads [sta::find_pin [[$iterm getInst] getName]/CLK]
    }
    set count [llength $iterms]
    insert_buffer -buffer_cell $capture_delay_cell -load_pins $loads \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name capture_clock_delay_$capture_buffers -net_name capture_clock_delay_$capture_buffers
    incr capture_buffers
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 992 "$capture_buffers delay buffers in front of the link capture flops"

# Slew with a margin
# Placement estimates read slew about 5% lower than the routed extraction: the head of
# f619c75 ended with 14 pins at up to 334 ps against the 320 ps limit at SS.
repair_design -slew_margin 10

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
