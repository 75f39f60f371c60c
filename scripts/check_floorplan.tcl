# Placed design and flow settings against the floorplan and scan targets
# openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL (mha_head or mha_top),
# ODB (a placed database), CONFIG (the level's config.mk) and optionally CHAINS (the
# stitcher's chain report, and at the top HEAD_CHAINS, the head's) in the environment.
# Prints one line a check and exits 1 on any failure, and on a missing input.

set failures 0
set checks 0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures checks
  puts "check_floorplan: $checks checks, $failures failed"
  exit [expr {$failures > 0 || $checks == 0}]
}

foreach name {LEVEL ODB CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if {$level ni {mha_head mha_top}} {
  puts "FAIL  inputs: LEVEL is $level"
  exit 1
}
foreach path [list $::env(ODB) $::env(CONFIG)] {
  if {![file readable $path]} {
    puts "FAIL  inputs: $path cannot be read"
    exit 1
  }
}

# flow settings
set config_file [open $::env(CONFIG)]
set config_text [read $config_file]
close $config_file

proc setting {name} {
  global config_text
  if {[regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $config_text -> value]} {
    return $value
  }
  return ""
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# targets of the level
if {$level eq "mha_head"} {
  set top_layer M6
  set utilization_setting 58
  set aspect [expr {$die_h / $die_w}]
  result aspect [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "height/width %.2f (about 2)" $aspect]
} else {
  set top_layer M7
  set utilization_setting 52
  set aspect [expr {$die_w / $die_h}]
  result aspect [expr {$aspect >= 1.5 && $aspect <= 1.7}] [format "width/height %.2f (about 1.6)" $aspect]
}

# routing layers
set max_layer [setting MAX_ROUTING_LAYER]
result routing_layer [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER $max_layer (wanted $top_layer)"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 4]"

# utilization
# The head's core is sized for its scanned netlist, and names that figure apart.
set utilization [setting [string toupper $level]_UTILIZATION]
if {$utilization eq ""} {
  set utilization [setting CORE_UTILIZATION]
}
if {$utilization ne ""} {
  result utilization_setting [expr {$utilization eq $utilization_setting}] "starting utilization $utilization% (wanted $utilization_setting%)"
} else {
  # A fixed outline, which the starting utilization once gave, must be the die and core
  # that the database has.
  set outline [list [setting DIE_AREA] [setting CORE_AREA]]
  set built [list [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
    [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]
  set same [expr {[llength [lindex $outline 0]] == 4 && [llength [lindex $outline 1]] == 4}]
  foreach wanted [concat {*}$outline] got [concat {*}$built] {
    if {$wanted eq "" || $got eq "" || ![string is double -strict $wanted] || abs($wanted - $got) > 0.001} {
      set same 0
    }
  }
  result outline $same "die and core $built (wanted DIE_AREA and CORE_AREA $outline)"
}
# Fill and decaps, which fill the core of a finished database, do not count.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $master_name] ||
      [string match DECAP* $master_name]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization_placed [expr {$placed >= $utilization_setting - 2 && $placed <= 75}] [format "%.1f%% of the core after placement (from %s%%, at most 75%%)" $placed $utilization_setting]

# supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supplies [expr {[llength $floating] == 0}] "[llength $floating] supply pins off their nets [lrange $floating 0 4]"

# taps and placement status
set taps 0
set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
result taps [expr {$taps > 0}] "$taps tap cells"
result placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"

# scan flops
# Every edge flop must be a scan flop; the synchronizers use the asynchronous-reset flop.
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $name]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF[HL]} $name]} {
    incr scan
  }
}
result scan_swap [expr {[llength $plain] == 0 && $scan > 0}] "$scan scan flops, [llength $plain] plain edge flops [lrange $plain 0 4]"

# pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return {}
}

proc side_of {name} {
  global die_w die_h
  set box [pin_box $name]
  if {$box eq ""} {
    return none
  }
  lassign $box x0 y0 x1 y1
  if {$y0 <= 0.001} { return south }
  if {$y1 >= $die_h - 0.001} { return north }
  if {$x0 <= 0.001} { return west }
  if {$x1 >= $die_w - 0.001} { return east }
  return inside
}

proc check_side {label pattern side {x_from ""} {x_to ""}} {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    incr count
    set where [side_of $name]
    set ok [expr {$where eq $side}]
    if {$ok && $x_from ne ""} {
      lassign [pin_box $name] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      # one track of tolerance for a pin on the boundary itself
      set ok [expr {$x >= $x_from - 0.05 && $x <= $x_to + 0.05}]
    }
    if {!$ok} {
      lappend wrong "$name ($where)"
    }
  }
  result "pins/$label" [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] off the $side side or span [lrange $wrong 0 3]"
}

if {$level eq "mha_head"} {
  set middle [expr {$die_w / 2}]
  check_side m2s "m2s_*" south 0 $middle
  check_side s2m "s2m_*" south $middle $die_w
  check_side up "up_*" north
  check_side dn "dn_*" north
  check_side scan "scan_*" north
} else {
  set middle [expr {$die_w / 2}]
  check_side mc0 "mc0_*" north 0 $middle
  check_side mc1 "mc1_*" north $middle $die_w
  check_side reg "reg_*" west
  check_side scan "scan_*" west
  foreach head {0 1 2 3} {
    set inst [$block findInst u_head$head]
    if {$inst eq "NULL"} {
      result "pins/h$head" 0 "instance u_head$head not found"
      continue
    }
    set box [$inst getBBox]
    check_side "h$head" "h${head}_*" south [um [$box xMin]] [um [$box xMax]]
  }
}

# macros
if {$level eq "mha_top"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  result macro_count [expr {[llength $macros] == 18}] "[llength $macros] macros (4 heads and 14 SRAMs)"

  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "$name not fixed"
    }
    if {[[$inst getMaster] getName] eq "mha_head"} {
      continue
    }
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
      lappend bad "$name outside the core"
      continue
    }
    # Flush with a core edge or at least 14 um from it, so that no short row is left without taps.
    foreach gap [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]] {
      if {$gap > 0.5 && $gap < 14.0} {
        lappend bad [format "%s %.2f um from a core edge" $name $gap]
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  result macro_legal [expr {[llength $bad] == 0}] "[llength $bad] faults [lrange $bad 0 3]"

  # Heads stand 4 um above the die edge in one row with channels of at most 12 um.
  set head_boxes {}
  foreach head {0 1 2 3} {
    set inst [$block findInst u_head$head]
    if {$inst ne "NULL"} {
      lappend head_boxes [$inst getBBox]
    }
  }
  set row_faults {}
  foreach box $head_boxes {
    set lift [um [$box yMin]]
    if {abs($lift - 4.0) > 0.5} {
      lappend row_faults [format "lift %.2f um" $lift]
    }
  }
  for {set i 1} {$i < [llength $head_boxes]} {incr i} {
    set channel [um [expr {[[lindex $head_boxes $i] xMin] - [[lindex $head_boxes [expr {$i - 1}]] xMax]}]]
    if {$channel < 0 || $channel > 12.001} {
      lappend row_faults [format "channel %.2f um" $channel]
    }
  }
  result head_row [expr {[llength $head_boxes] == 4 && [llength $row_faults] == 0}] "[llength $head_boxes] heads, faults: [lrange $row_faults 0 3]"

  # SRAM pin edges face the logic: the pins of fakeram and fakeregfile are on the
  # master's left edge, so the pin edge after orientation must lie nearer the die centre,
  # or face a mirrored twin's pin edge across a channel of at most 12 um.
  proc pins_left {inst} {
    return [expr {[$inst getOrient] in {R0 MX}}]
  }
  proc facing_twin {inst macros} {
    set box [$inst getBBox]
    foreach other $macros {
      if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMax] != [$box yMax] || [pins_left $other] == [pins_left $inst]} {
        continue
      }
      if {[pins_left $inst]} {
        set gap [expr {[$box xMin] - [$other_box xMax]}]
      } else {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
      }
      if {$gap > 0 && [um $gap] <= 12.0} {
        return 1
      }
    }
    return 0
  }
  set centre [expr {$die_w / 2}]
  set facing {}
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] eq "mha_head"} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set pins_left [expr {$orient in {R0 MX}}]
    set pin_x [um [expr {$pins_left ? [$box xMin] : [$box xMax]}]]
    set far_x [um [expr {$pins_left ? [$box xMax] : [$box xMin]}]]
    set is_bank [string match fakeram7* [$master getName]]
    # A buffer bank is a mirrored pair whose pin edges face one channel, so one of
    # the pair faces away from the centre by design: judge banks by their pairing.
    if {!$is_bank && abs($pin_x - $centre) > abs($far_x - $centre) && ![facing_twin $inst $macros]} {
      lappend facing "[$inst getName] ($orient)"
    }
  }
  result macro_orientation [expr {[llength $facing] == 0}] "[llength $facing] regfiles with pins away from the pipeline [lrange $facing 0 3]"

  set rams {}
  foreach inst $macros {
    if {[string match fakeram7* [[$inst getMaster] getName]]} {
      lappend rams $inst
    }
  }
  set unpaired 0
  foreach inst $rams {
    set partner 0
    foreach other $rams {
      if {$other ne $inst && [[$other getBBox] yMin] == [[$inst getBBox] yMin] && [$other getOrient] ne [$inst getOrient]} {
        set partner 1
      }
    }
    if {!$partner} {
      incr unpaired
    }
  }
  result bank_pairs [expr {[llength $rams] == 4 && $unpaired == 0}] "[llength $rams] buffer macros, $unpaired without a mirrored partner"

  # M7 reservation: no M7 track and no supply wire on every third track (x = 0.016 + 0.192k)
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  set reserved_tracks 0
  if {$grid ne "NULL"} {
    foreach x [$grid getGridX] {
      set offset [expr {($x - round(0.016 * $dbu)) % round(0.192 * $dbu)}]
      if {$offset == 0} {
        incr reserved_tracks
      }
    }
  }
  set reserved_wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m7} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        for {set track [expr {round(0.016 * $dbu)}]} {$track <= [$die xMax]} {incr track [expr {round(0.192 * $dbu)}]} {
          if {$track >= $x0 - round(0.016 * $dbu) && $track <= $x1 + round(0.016 * $dbu)} {
            incr reserved_wires
          }
        }
      }
    }
  }
  result m7_reservation [expr {$grid ne "NULL" && $reserved_tracks == 0 && $reserved_wires == 0}] "$reserved_tracks routing tracks and $reserved_wires supply wires on reserved M7 tracks"
}

# scan chains
# A chain report has a heading line and then one line a chain: index, domain, length.
proc read_chains {path} {
  if {![file readable $path]} {
    return -code error "chain report $path cannot be read"
  }
  set report [open $path]
  set chains {}
  set unparsed {}
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^chain\s+domain\s} $line]} {
      continue
    }
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s} $line -> index domain length]} {
      lappend chains [list $index $domain $length]
    } else {
      lappend unparsed $line
    }
  }
  close $report
  if {[llength $unparsed] > 0} {
    return -code error "[llength $unparsed] lines of $path not read, first: [lindex $unparsed 0]"
  }
  if {[llength $chains] == 0} {
    return -code error "no chains in $path"
  }
  return $chains
}

proc chain_counts {chains} {
  set counts {}
  foreach chain $chains {
    dict incr counts [lindex $chain 1]
  }
  return $counts
}

if {$level eq "mha_head"} {
  set wanted {core_clk 2 head_clk 2}
} else {
  set wanted {core_clk 6 cfg_clk 1}
}
set chain_setting [setting SCAN_CHAINS]
set configured {}
if {[catch {dict for {domain indices} $chain_setting {dict set configured $domain [llength $indices]}}]} {
  result chain_setting 0 "SCAN_CHAINS cannot be read: $chain_setting"
} else {
  set ok [expr {[dict size $configured] == [dict size $wanted]}]
  foreach {domain count} $wanted {
    if {![dict exists $configured $domain] || [dict get $configured $domain] != $count} {
      set ok 0
    }
  }
  result chain_setting $ok "SCAN_CHAINS gives $configured (wanted $wanted)"
}

if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
  if {[catch {read_chains $::env(CHAINS)} chains]} {
    result chains 0 $chains
  } else {
    set domains [chain_counts $chains]
    set ok [expr {[dict size $domains] == [dict size $wanted]}]
    foreach {domain count} $wanted {
      if {![dict exists $domains $domain] || [dict get $domains $domain] != $count} {
        set ok 0
      }
    }
    result chains $ok "chains by domain: $domains (wanted $wanted)"

    # The tester shifts every chain of the chip at once, so no chain of the top may be
    # longer than the heads' longest.
    if {$level eq "mha_top"} {
      if {![info exists ::env(HEAD_CHAINS)] || $::env(HEAD_CHAINS) eq ""} {
        result chain_length 0 "HEAD_CHAINS is not set"
      } elseif {[catch {read_chains $::env(HEAD_CHAINS)} head_chains]} {
        result chain_length 0 $head_chains
      } else {
        set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 2}]]
        set head_longest [tcl::mathfunc::max {*}[lmap chain $head_chains {lindex $chain 2}]]
        result chain_length [expr {$longest <= $head_longest}] "longest top chain $longest flops, longest head chain $head_longest"
      }
    }
  }
}

finish
