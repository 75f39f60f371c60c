# Timing repair on the routed top, second session: the functional repairs and their
# global routes
# Run through the flow's 'make run' in the round's variant, after top_eco_shift.tcl. It
# reads that session's 6_0_eco_shift.odb, the round's start from 6_0_eco_before.tcl and the
# sign-off's extraction of the database that the round started from (TOP_ECO_SPEF_DIR),
# checks that the shift hold pass cost no functional setup, buffers again any port whose
# buffer setup repair took away, puts repeaters on the nets over the slew limit on the
# extraction, repairs slew and capacitance, then setup and hold, legalizes
# the new and resized cells, routes the touched nets globally and writes 6_0_eco_grt.odb
# of its own variant, with the touched nets unwired and their guides in the database.
# top_eco_route.tcl routes them in detail, in a session of its own. The timer reads only
# the functional constraints here and is never cleared (top_eco_shift.tcl says why).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] top_eco_common.tcl]

top_eco_open $::env(RESULTS_DIR)/6_0_eco_shift.odb
set block [ord::get_db_block]
source [top_eco_snapshot_file]
read_mode constraints/mha_top_func.sdc
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Functional setup after the shift pass
# The pass must cost no functional setup, and the round stops if it did.
set setup_after [sta::worst_slack_cmd max]
set tns_after [sta::total_negative_slack_cmd max]
utl::info FLW 981 [format "functional setup around the shift pass: %.1f to %.1f ps, TNS %.1f to %.1f ps" \
  [expr {$::top_eco_setup_before * 1e12}] [expr {$setup_after * 1e12}] \
  [expr {$::top_eco_tns_before * 1e12}] [expr {$tns_after * 1e12}]]
if {$setup_after < $::top_eco_setup_before - 1e-12 || $tns_after < $::top_eco_tns_before - 1e-12} {
  utl::error FLW 982 "the shift hold pass made functional setup worse"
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
  # An input port is bare while it meets a cell that is no buffer; an output port while
  # its driver is none. A port on a net with logic loads keeps them on its buffer's
  # output: judged by every cell on the net, scan_out[22] took a buffer again in every
  # round (run record 31).
  set bare ""
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
      continue
    }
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
    -buffer_name eco_port_buffer_$::env(FLOW_VARIANT)_$port_buffers -net_name eco_port_net_$::env(FLOW_VARIANT)_$port_buffers
  # The port's net keeps its routed wire to the cell's pin, which the new buffer now
  # takes, and the router then found no segment at a pin (GRT-0703 in the setup repair,
  # on the routed top of 2373185): both nets lose their wires and are routed again.
  foreach changed [list $net [$block findNet eco_port_net_$::env(FLOW_VARIANT)_$port_buffers]] {
    if {$changed ne "NULL" && [$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  utl::info FLW 974 "port [$bterm getName] buffered again"
  incr port_buffers
}
utl::info FLW 975 "$port_buffers ports buffered again"

# Slew, capacitance and setup, then hold at both corners
# The nets that the repairs change have no extracted parasitics until the final report
# extracts them again; the resizer estimates them in the meantime.
# Setup repair clones no gates: a clone takes part of its driver's loads onto a net that
# exists only as an estimate until it is routed. On the routed top of 09a0185 the round's
# one clone, an AO21x1, came out driving 27 fF at 416 ps of slew once routed, on the worst
# path after the round (-250.9 ps against +0.003 ps estimated).
# Nets whose pins the repairs changed lose their routed wires at once, as the port nets
# above do (drop_changed_wires).
drop_changed_wires
# Repeaters on the nets over the slew limit on the extraction (add_repeaters), before the
# slew repair, which then sizes what drives the new halves by their estimates: in a
# scratch session on the eco top of 8db1e1e, 78 repeaters left 4 of 283 pins over the
# limit by the estimate, on nets that a hold buffer drives (run record 32).
add_repeaters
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
  if {![$net isSpecial] && ![same_pins $net]} {
    dict set touched [$net getName] $net
  }
}
utl::info FLW 972 "[dict size $touched] nets on new, moved or resized cells, or with other pins than before"
# The router routes again the nets that it saw change in this session. The nets that the
# shift session changed are marked for it too, by taking one pin off the net and putting
# it back.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
