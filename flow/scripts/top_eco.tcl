# Timing repair on the routed top
# Run through the flow's 'make run' in its own variant, once on the routed database
# (eco) and once more on the result of that round (eco2). It reads the database of
# TOP_ECO_FROM and the sign-off's extraction of it (TOP_ECO_SPEF_DIR with SS.spef and
# FF.spef), buffers again any port whose buffer setup repair took away, repairs hold in
# shift, then slew, capacitance, setup and hold, routes the touched nets again, repairs
# setup once more on its own extraction of the routed nets by threshold voltage swaps,
# counts the pins over the slew and capacitance limits there, and writes 6_1_fill.odb of
# its own variant.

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

# An ECO's detailed route on a routed block can stop with DRT-1231 (a pin without an
# access point) on a net that was not touched, as the head's did. The nets on the named
# cell then lose their wires and the route runs again, up to three times. Routing every
# signal net again from the global routes, as this round did before, ended with 5,570
# violations that no further pass removed on the top of a618ddf (run record 30), so the
# round stops instead.
proc eco_route {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {[catch {detailed_route -output_drc $report -verbose 1} message]} {incr attempt} {
    # The error names only its code, and the log names the pin.
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set lines [split [read $log] "\n"]
    close $log
    set name ""
    foreach line [lreverse $lines] {
      if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> name]} {
        break
      }
    }
    if {$attempt > 3 || $name eq ""} {
      utl::error FLW 994 "detailed routing of the touched nets stopped ($message) on attempt $attempt"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 994 "detailed routing stopped on $name, which is no cell: $message"
    }
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
      }
    }
    utl::warn FLW 973 "detailed routing stopped on a pin of $name without an access point, so its $nets nets are routed again"
  }
}
eco_route $::env(REPORTS_DIR)/eco_route_drc.rpt
source $script_dir/top_m7_check.tcl

# Setup on the routed nets
# The repairs above judged new and changed nets by estimates. The routed database is
# extracted here with the flow's own rules, and setup is repaired once more by threshold
# voltage swaps alone, which change no footprint and no pin shape. The router's
# incremental mode must be open while cells are swapped (the resizer crashed in
# GlobalRouter::addDirtyNet without it), and closing it strips the wires of the nets on
# swapped cells, so those are routed again on the same pins. A swap changes no wire, so
# after each pass the extraction is read again, which times the swapped cells' nets on
# their routed wires, and the pass repeats while setup is short of TOP_ECO_SETUP_MARGIN
# and gains. On cb21c30 a single pass, judged after the incremental mode closed, read
# +0.4 ps where a timer session on its extraction gave -29.6 ps, and the round signed at
# -29.1 ps (run record 17); which parasitics that figure used was not traced. On that round's result, a pass
# on its final extraction swapped 11 cells and the extraction read again gave 0.0 ps
# (scratch run of this loop's first pass). The loop as a whole has not run in a round.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
proc read_eco_spef {} {
  read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef
}
read_eco_spef
utl::info FLW 977 "setup and hold on the routed, extracted nets before the swaps:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# Slew and capacitance on the routed nets, counted only: the round repairs neither again.
proc report_electrical {when} {
  utl::info FLW 993 [format "%s: %d pins over the slew limit, %d over the capacitance limit" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_electrical "routed, extracted nets before the swaps"
global_route -start_incremental
set worst [sta::worst_slack_cmd max]
set margin [expr {$::env(TOP_ECO_SETUP_MARGIN) * 1e-12}]
for {set pass 1} {$pass <= 4 && $worst < $margin} {incr pass} {
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp -verbose
  read_eco_spef
  utl::info FLW 979 "swap pass $pass, setup and hold on the extraction read again:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set before $worst
  set worst [sta::worst_slack_cmd max]
  if {$worst <= $before} {
    break
  }
}
report_electrical "after the swaps"
global_route -end_incremental
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
utl::info FLW 978 "$unwired nets on swapped cells to route again"
if {$unwired > 0} {
  eco_route $::env(REPORTS_DIR)/eco_swap_route_drc.rpt
  source $script_dir/top_m7_check.tcl
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
