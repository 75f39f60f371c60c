# Timing repair on the routed top: what the round's two repair sessions share
# Sourced by top_eco_shift.tcl (hold in shift) and top_eco.tcl (the functional repairs),
# after the flow's load.tcl and read_liberty.tcl.

set ::top_eco_script_dir [file dirname [file normalize [info script]]]

# Opens a database for repair: the wire RC of the flow's stages, which the repairs estimate
# new and changed nets by (repair_design stopped with RSZ-0089 without it, on the routed
# top of 09a0185), no fillers, and the router's incremental mode with the settings of the
# global-route stage, without its clock split: the routed tree stays as it is.
proc top_eco_open {odb} {
  read_db $odb
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  remove_fillers
  set ::env(CLOCK_SPLIT_SPAN) 0
  uplevel #0 [list source $::top_eco_script_dir/top_grt_pre.tcl]
  global_route -start_incremental
  read_parasitics
  set ::clock_tree_built 1
}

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

proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Each cell's place and footprint: a cell that keeps both through the round is held in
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
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::top_eco_locations $name]
    && [dict get $::top_eco_locations $name] eq [footprint $inst]}]
}
# Each signal net's pins: pin swaps and gate clones change a net's pins without moving
# or resizing the cells on it.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
proc same_pins {net} {
  set name [$net getName]
  return [expr {[dict exists $::top_eco_net_pins $name]
    && [dict get $::top_eco_net_pins $name] eq [net_pins $net]}]
}

# The database as the round found it, taken by the first session and read by the second
# from 6_0_eco_before.tcl, so that both judge what changed against the same start.
proc top_eco_snapshot {} {
  set locations {}
  set pins {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [footprint $inst]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  set ::top_eco_locations $locations
  set ::top_eco_net_pins $pins
}
proc top_eco_snapshot_file {} {
  return $::env(RESULTS_DIR)/6_0_eco_before.tcl
}

# Nets whose pins the repairs changed lose their routed wires at once, so that the next
# repair finds no wire that misses a pin (GRT-0703, seen in the setup repair on the routed
# top of 2373185).
proc drop_changed_wires {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {![same_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  utl::info FLW 996 "$dropped changed nets lose their routed wires"
}

# Repeaters on slow wires
# repair_design finds a net over the slew limit by the extraction but places its buffers
# by the estimate's wire RC. That is close for most nets: on the eco top of 8db1e1e, the
# median two-pin net with its pins over 80 um apart has 25.5 ohm and 0.222 fF per um of
# pin distance in the sign-off's extraction, against 32.3 ohm and 0.173 fF estimated (run
# record 32). It is not for some long nets in the band between the heads and the buffer
# macros: net24938, 130 um between its pins, has 6.0 kOhm and 39 fF in the extraction
# against 4.2 kOhm and 23 fF estimated, and 66 of the 83 nets over the limit after the
# round spread their pins over 90 to 144 um (run record 31). A net over the limit here gets a repeater halfway between its driver
# and its loads' centre, which drives the loads beyond that point: each half of such a
# wire has half its resistance and half its capacitance. Clock nets and port nets keep
# theirs.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 998 "unparsed line of the slew report: $line"
    }
  }
  set pins [lsort -unique $pins]
  set count [sta::max_slew_violation_count]
  if {($count > 0) != ([llength $pins] > 0)} {
    utl::error FLW 998 "the slew report lists [llength $pins] pins, and the timer counts $count"
  }
  return $pins
}
# Run in top_eco.tcl before the slew repair.
proc add_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach name [slew_pins] {
    # A port over the limit has no cell pin; its net is a port net, which keeps its wire.
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      if {[get_ports -quiet $name] ne ""} {
        continue
      }
      utl::error FLW 998 "pin $name of the slew report not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  set repeaters 0
  set kept 0
  foreach net [dict values $nets] {
    set db_net [sta::sta_to_db_net $net]
    set driver ""
    set loads {}
    set skip [expr {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"
      || [llength [$db_net getBTerms]] > 0}]
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set skip 1
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set skip 1
      } elseif {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $pin $x $y]
      }
    }
    if {$skip || $driver eq "" || [llength $loads] == 0} {
      incr kept
      continue
    }
    lassign $driver dx dy
    set cx 0.0
    set cy 0.0
    foreach load $loads {
      set cx [expr {$cx + [lindex $load 1]}]
      set cy [expr {$cy + [lindex $load 2]}]
    }
    set cx [expr {$cx / [llength $loads]}]
    set cy [expr {$cy / [llength $loads]}]
    set mx [expr {($dx + $cx) / 2.0}]
    set my [expr {($dy + $cy) / 2.0}]
    set half [expr {(abs($cx - $dx) + abs($cy - $dy)) / 2.0}]
    set far {}
    foreach load $loads {
      lassign $load pin x y
      if {abs($x - $dx) + abs($y - $dy) >= $half} {
        lappend far $pin
      }
    }
    set cell [expr {[llength $far] > 8 ? "BUFx6f_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_R"}]
    set name eco_repeater_$::env(FLOW_VARIANT)_$repeaters
    insert_buffer -load_pins $far -buffer_cell $cell \
      -location [list [expr {$mx / $dbu}] [expr {$my / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    incr repeaters
  }
  utl::info FLW 997 "$repeaters repeaters on nets over the slew limit, $kept such nets kept (clock, port or unplaced pins)"
}
