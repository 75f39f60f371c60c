# Hold-buffer trim and timing repair on the routed top
# Run through the flow's 'make run' in its own variant. It reads the routed database of
# TOP_ECO_FROM, the sign-off's extraction of it (TOP_ECO_SPEF_DIR with SS.spef and
# FF.spef) and the slack lists of flow/scripts/top_eco_slack.tcl (TOP_ECO_SLACK_DIR, one
# file a mode and corner), and writes 6_1_fill.odb of its own variant.

set script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(TOP_ECO_FROM)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set keep $::env(TOP_ECO_KEEP)

read_spef -corner slow $::env(TOP_ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(TOP_ECO_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
read_sdc constraints/mha_top_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Slack and delay of each hold buffer in every mode and corner
set views {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set path $::env(TOP_ECO_SLACK_DIR)/$mode.$corner.txt
    set file [open $path]
    set lines 0
    while {[gets $file line] >= 0} {
      if {[llength $line] != 3} {
        error "top_eco: $path: unreadable line '$line'"
      }
      lassign $line name slack delay
      if {$slack ne "none" && ![string is double -strict $slack]} {
        error "top_eco: $path: unreadable slack in '$line'"
      }
      dict set views $name $mode.$corner [list $slack $delay]
      incr lines
    }
    close $file
    if {$lines == 0} {
      error "top_eco: $path lists no hold buffer"
    }
  }
}

# Chains of hold buffers
# Hold repair strings buffers in series, and every buffer of a chain carries the same
# paths. A chain gives up buffers as long as each timed view keeps TOP_ECO_KEEP ps
# after losing their delays together. Views where no path passes (func for a scan link,
# shift for a functional path) set no bound.
proc hold_driver {block name} {
  set inst [$block findInst $name]
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      if {[string match hold* $driver]} {
        return $driver
      }
    }
  }
  return ""
}

set heads {}
set next {}
dict for {name by_view} $views {
  if {[$block findInst $name] eq "NULL"} {
    error "top_eco: $name from the slack lists is not in $source_dir/6_final.odb"
  }
  set driver [hold_driver $block $name]
  if {$driver ne "" && [dict exists $views $driver]} {
    dict set next $driver $name
  } else {
    lappend heads $name
  }
}

set removed {}
set chains 0
foreach first $heads {
  set chain [list $first]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  incr chains
  set room {}
  foreach view {func.slow func.fast shift.slow shift.fast} {
    set slacks {}
    foreach name $chain {
      set slack [lindex [dict get $views $name $view] 0]
      if {$slack ne "none"} {
        lappend slacks $slack
      }
    }
    if {[llength $slacks] > 0} {
      dict set room $view [expr {[tcl::mathfunc::min {*}$slacks] - $keep}]
    }
  }
  if {[dict size $room] == 0} {
    continue
  }
  foreach name $chain {
    set fits 1
    dict for {view left} $room {
      set delay [lindex [dict get $views $name $view] 1]
      if {$delay eq "none" || $delay > $left} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    dict for {view left} $room {
      dict set room $view [expr {$left - [lindex [dict get $views $name $view] 1]}]
    }
    lappend removed $name
  }
}
utl::info FLW 971 "[dict size $views] hold buffers in $chains chains, [llength $removed] to remove with $keep ps kept"

# Nets around the removed buffers
remove_fillers
source $script_dir/top_grt_pre.tcl
global_route -start_incremental

set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set merged {}
foreach name $removed {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    lappend merged [[[$inst findITerm $pin] getNet] getName]
  }
}

# remove_buffers with an empty list strips every buffer of the design, the tree too.
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
foreach name $removed {
  if {[$block findInst $name] ne "NULL"} {
    error "top_eco: $name is still in the design after remove_buffers"
  }
}

# Slew, capacitance and setup, then hold at both corners
# The merged nets have no parasitics until they are extracted again, which reads their
# hold a little worse.
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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
set touched {}
foreach name $merged {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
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
utl::info FLW 972 "[dict size $touched] nets on removed, new or moved cells"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# An ECO's detailed route on a routed block can stop with DRT-1231 (a pin without an
# access point) on a net that was not touched, as the head's did. The run then routes
# every signal net again from the global routes.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
  utl::warn FLW 973 "detailed routing of the touched nets stopped ($message), so every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
source $script_dir/top_m7_check.tcl

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
