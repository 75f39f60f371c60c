# Hold and port-buffer ECO on the routed head
# Run through the flow's 'make run' in its own variant. It reads the routed database of
# HEAD_ECO_FROM and writes 6_1_fill.odb of its own variant for the final report.
# HEAD_ECO_SPEF_DIR, when set, holds the sign-off's own extraction (SS.spef, FF.spef)
# of that database. HEAD_ECO_REROUTE is "all" or "touched", HEAD_ECO_HOLD_MARGIN in ps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(HEAD_ECO_FROM)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

# Parasitics
# They come before the constraints, since the port budgets are taken from the built
# tree's mean arrival when the constraints are read. The sign-off's extraction gives
# the vias their resistance and reads hold 2 to 5 ps worse than the flow's own.
if {[info exists ::env(HEAD_ECO_SPEF_DIR)] && $::env(HEAD_ECO_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(HEAD_ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(HEAD_ECO_SPEF_DIR)/FF.spef
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $source_dir/6_final.spef
  }
}

# Constraints of one mode
# The shift mode has the hold checks that only shift has: the tester's reset removal
# at the reset synchronizers and the core_clk to head_clk flops, which the functional
# mode leaves to the synchronizers. The functional mode times the flops behind clock
# gates, which OpenSTA leaves untimed in shift, where scan_en holds each gate's SE at 1.
set ::clock_tree_built 1
read_sdc $::env(HEAD_ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max
report_check_types -min_delay -violators -format end

remove_fillers
global_route -start_incremental

set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# Ports with no buffer
# Setup repair took the buffers off a few scan ports (its unbuffer move). Each gets a
# BUFx2 again, beside the port's pin. scan_en and test_mode are constants in every
# mode and keep their own buffer trees.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

set dbu [$block getDbUnitsPerMicron]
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
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name eco_port_buffer_$port_index -net_name eco_port_net_$port_index
  utl::info FLW 960 "port [$bterm getName] buffered"
  incr port_index
}

# Hold
# The first round's 6 ps margin leaves room for flat timing at the top, which reads a
# block's hold 4 to 6 ps worse than the block alone. The second round, in the
# functional mode, keeps to 1 ps: about 7,000 scan links lie within 5 ps of zero there,
# and a buffer on each would take the hold buffers past 8% of the cell area.
repair_timing -hold -hold_margin $::env(HEAD_ECO_HOLD_MARGIN) -verbose

# Legal placement
# Cells that were there before stay where they are, so only new cells move.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets to route again
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 961 "[dict size $touched] nets on new or moved cells"

# A run that took the wires off the touched nets only has stopped in detailed routing
# on a pin without an access point (DRT-1231) on an untouched flop. Such a run routes
# every signal net again.
if {$::env(HEAD_ECO_REROUTE) eq "all"} {
  destroy_wires [signal_nets $block]
} else {
  destroy_wires [dict values $touched]
}
global_route -end_incremental

if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
  utl::warn FLW 962 "detailed routing of the touched nets stopped ($message), so every signal net is routed again"
  destroy_wires [signal_nets $block]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
