# Timing repair on the routed top, first part: the repairs and their global routes
# Run through the flow's 'make run' in its own variant, once on the routed database
# (eco) and once more on the result of that round (eco2). It reads the database of
# TOP_ECO_FROM and the sign-off's extraction of it (TOP_ECO_SPEF_DIR with SS.spef and
# FF.spef), buffers again any port whose buffer setup repair took away, repairs hold in
# shift, then slew, capacitance, setup and hold, legalizes the new and resized cells,
# routes the touched nets globally and writes 6_0_eco_grt.odb of its own variant, with
# the touched nets unwired and their guides in the database. top_eco_route.tcl routes them
# in detail, in a session of its own.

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

remove_fillers
# The router's settings of the global-route stage, without its clock split: the routed
# tree stays as it is.
set ::env(CLOCK_SPLIT_SPAN) 0
source $script_dir/top_grt_pre.tcl
global_route -start_incremental

# Every net gets the estimate first and the extraction over it, so that the repairs
# time the unchanged nets on the extraction and give each net that they make or change
# an estimate from its placement. With the extraction alone they timed new nets without
# wire (EST-0027), and on cb21c30 their own buffers ended 87 pins over the slew limit and
# 9 over capacitance once routed (run record 17). The estimate comes once the router's
# incremental mode is open: taken before it, the first port buffer stopped the round with
# EST-0104 (inconsistent parasitics state) on the eco database of cb21c30 (run record 23).
proc read_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(TOP_ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(TOP_ECO_SPEF_DIR)/FF.spef
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/mha_top_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Each cell's place and footprint before the repairs: a cell that keeps both is held in
# place, and a resized one counts as changed, since its pins and width change. A cell
# swapped to another threshold voltage keeps its footprint (the kit's three flavours of a
# cell differ only in their implant layer, with the same outline and pin shapes), so it is
# held too: on the routed top of 09a0185, 193 of the round's 227 resized cells were such
# swaps. The router still routes their nets again, since it marks every net on a swapped
# cell while its incremental mode is open.
proc footprint {inst} {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} cell
  return [list [$inst getLocation] $cell [$master getWidth] [$master getHeight]]
}
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [footprint $inst]
}
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::top_eco_locations $name]
    && [dict get $::top_eco_locations $name] eq [footprint $inst]}]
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
# every mode, their buffer trees. The tree stage's hold pass puts the kit's HB delay
# cells at ports, and those are buffers too (their function is Y = A): counted as bare,
# 1,096 ports of the routed top of 2373185 took a second buffer.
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
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]
        && ![string match HB* [[[$iterm getInst] getMaster] getName]]} {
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
  # The port's net keeps its routed wire to the cell's pin, which the new buffer now
  # takes, and the router then found no segment at a pin (GRT-0703 in the setup repair,
  # on the routed top of 2373185): both nets lose their wires and are routed again.
  foreach changed [list $net [$block findNet eco_port_net_$port_buffers]] {
    if {$changed ne "NULL" && [$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  utl::info FLW 974 "port [$bterm getName] buffered again"
  incr port_buffers
}
utl::info FLW 975 "$port_buffers ports buffered again"

# Hold in shift
# The functional constraints hold scan_en at 0, so the paths that the scan flops capture
# in shift (scan links, scan ports, reset removal) are repaired here under the shift
# constraints. OpenSTA crashed in enqueueRefPinInputDelays with both modes in one session,
# so the session's constraints are cleared and read again around this pass; sdc.tcl then
# forgets the reference pins that it refuses to replace. A scan flop takes SI in shift,
# so its D checks are off for the pass, which buffers no functional path.
proc read_mode {sdc} {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_parasitics
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set setup_before [sta::worst_slack_cmd max]
set tns_before [sta::total_negative_slack_cmd max]

read_mode constraints/mha_top_shift.sdc
report_worst_slack -min -digits 1
set scan_flops [get_lib_cells */SDF*]
set_disable_timing -from CLK -to D $scan_flops
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_disable_timing -from CLK -to D $scan_flops
report_worst_slack -min -digits 1

# Functional setup after the pass
# The pass must cost no functional setup, and the round stops if it did.
read_mode constraints/mha_top_func.sdc
set setup_after [sta::worst_slack_cmd max]
set tns_after [sta::total_negative_slack_cmd max]
utl::info FLW 981 [format "functional setup around the shift pass: %.1f to %.1f ps, TNS %.1f to %.1f ps" \
  [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] [expr {$tns_before * 1e12}] [expr {$tns_after * 1e12}]]
if {$setup_after < $setup_before - 1e-12 || $tns_after < $tns_before - 1e-12} {
  utl::error FLW 982 "the shift hold pass made functional setup worse"
}

# Slew, capacitance and setup, then hold at both corners
# The nets that the repairs change have no extracted parasitics until the final report
# extracts them again; the resizer estimates them in the meantime.
# Setup repair clones no gates: a clone takes part of its driver's loads onto a net that
# exists only as an estimate until it is routed. On the routed top of 09a0185 the round's
# one clone, an AO21x1, came out driving 27 fF at 416 ps of slew once routed, on the worst
# path after the round (-250.9 ps against +0.003 ps estimated).
# Nets whose pins the repairs changed lose their routed wires at once, as the port nets
# above do, so that the next repair finds no wire that misses a pin.
proc drop_changed_wires {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {!([dict exists $::top_eco_net_pins $name] && [dict get $::top_eco_net_pins $name] eq [net_pins $net])} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  utl::info FLW 996 "$dropped changed nets lose their routed wires"
}
set ::top_eco_net_pins $net_pins_before
drop_changed_wires
# Slew and capacitance are repaired with TOP_ECO_ELECTRICAL_MARGIN percent to spare, since
# the nets that the round routes again come out longer than their estimate: on the routed
# top of 6ac4bab one of its own buffers, BUFx6f, drove a net whose loads lie 107 um away
# on a route that wandered 76 um across the row, 78 fF and 12.6 kOhm, at 1.287 ns of slew
# (sign-off, run record 29), and 217 pins ended over the limit.
repair_design -slew_margin $::env(TOP_ECO_ELECTRICAL_MARGIN) \
  -cap_margin $::env(TOP_ECO_ELECTRICAL_MARGIN) -verbose
drop_changed_wires
# Setup repair by sizing, pin swaps and threshold voltage swaps: with its buffering moves
# as well, it stopped with GRT-0703 (no segment of the routing at a pin position) in its
# first pass on the routed top of 2373185, before and after the changed nets lost their
# wires.
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_gate_cloning \
  -sequence sizeup,swap,vt_swap -verbose
drop_changed_wires
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose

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

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
