# Timing repair on the routed top
# Run through the flow's 'make run' in its own variant. It reads the routed database of
# TOP_ECO_FROM and the sign-off's extraction of it (TOP_ECO_SPEF_DIR with SS.spef and
# FF.spef), buffers again any port whose buffer setup repair took away, repairs slew,
# capacitance, setup and hold, routes the touched nets again and writes 6_1_fill.odb
# of its own variant.

set script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(TOP_ECO_FROM)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
# The wire RC of the flow's stages, which the repairs estimate new and changed nets by
# (repair_design stopped with RSZ-0089 without it, on the routed top of 09a0185).
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

read_spef -corner slow $::env(TOP_ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(TOP_ECO_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
read_sdc constraints/mha_top_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

remove_fillers
# The router's settings of the global-route stage, without its clock split: the routed
# tree stays as it is.
set ::env(CLOCK_SPLIT_SPAN) 0
source $script_dir/top_grt_pre.tcl
global_route -start_incremental

# Each cell's place and master before the repairs: a cell that keeps both is left as it
# is, and a resized one counts as changed, since its pins and width change.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::top_eco_locations $name]
    && [dict get $::top_eco_locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
set ::top_eco_locations $locations
# Each signal net's pins before the repairs: pin swaps and gate clones change a net's
# pins without moving or resizing the cells on it.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set net_pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins_before [$net getName] [net_pins $net]
  }
}

# Ports with no buffer
# Setup repair may take the buffer off a port (its unbuffer move), and the sign-off wants
# one between every switching port and the logic. Such a port gets a BUFx2 again, placed
# at the cell that it meets: at the pin itself, on the north edge above the buffer
# macros, the legalizer found no row within its reach (DPL-0036, seen on the routed top
# of 5937efa). Clock ports keep their trees, and scan_en and test_mode, constants in
# every mode, their buffer trees.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in {scan_en test_mode}} {
    continue
  }
  set bare ""
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare $iterm
    }
  }
  if {$bare eq ""} {
    continue
  }
  lassign [$bare getAvgXY] found cell_x cell_y
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}]] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  utl::info FLW 974 "port [$bterm getName] buffered again"
  incr port_buffers
}
utl::info FLW 975 "$port_buffers ports buffered again"

# Slew, capacitance and setup, then hold at both corners
# The nets that the repairs change have no extracted parasitics until the final report
# extracts them again; the resizer estimates them in the meantime.
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legal placement
# Cells that were there before, unchanged, stay where they are, so only new and resized
# cells move: a resized cell held in place overlapped its neighbours (DPL-0033 on 13
# cells, on the routed top of 09a0185).
set held {}
foreach inst [$block getInsts] {
  if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && !([dict exists $net_pins_before $name]
      && [dict get $net_pins_before $name] eq [net_pins $net])} {
    dict set touched $name $net
  }
}
utl::info FLW 972 "[dict size $touched] nets on new, moved or resized cells, or with other pins than before"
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
