# Scan chains stitched by placement

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Walks from a clock pin back to its port through buffers, inverters and clock gates.
# Returns the port name, whether the clock arrives inverted, and the clock gate nearest
# the pin (empty on the free tree).
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  set gate ""
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted $gate]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] != 1} {
      break
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 911 "No clock port found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Removes buffers and tie cells left with no load once a port is taken off their net.
proc scan_sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [scan_net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set upstream {}
    foreach input [scan_signal_inputs $inst] {
      lappend upstream [$input getNet]
    }
    odb::dbInst_destroy $inst
    foreach upstream_net $upstream {
      scan_sweep_net $upstream_net
    }
  }
  odb::dbNet_destroy $net
}

# Serpentine order
# Bands are sqrt(3 * area / flops) tall, which balances the run along each band
# against the zigzag inside it.
proc scan_serpentine {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(($y - $y0) / $band)}]
    set along [expr {$row % 2 ? $width - ($x - $x0) : $x - $x0}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Nearest-neighbour walk
# Flops are binned on a grid of about one flop a cell, and each step searches rings of
# cells around the last flop until no nearer one can remain.
proc scan_walk {flops start_x start_y} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set cell [expr {max(1.0, sqrt(double($width) * $height / [llength $flops]))}]
  set columns [expr {int($width / $cell) + 1}]
  set rows [expr {int($height / $cell) + 1}]
  foreach flop $flops {
    lassign $flop inst x y
    lappend bin([expr {int(($x - $x0) / $cell)}],[expr {int(($y - $y0) / $cell)}]) $flop
  }

  set here_x $start_x
  set here_y $start_y
  set walk {}
  for {set left [llength $flops]} {$left > 0} {incr left -1} {
    set column [expr {min($columns - 1, max(0, int(($here_x - $x0) / $cell)))}]
    set row [expr {min($rows - 1, max(0, int(($here_y - $y0) / $cell)))}]
    set best ""
    for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
      if {$best ne "" && $best_distance <= ($ring - 1) * $cell} {
        break
      }
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        set step [expr {$ring > 0 && $i > $column - $ring && $i < $column + $ring ? 2 * $ring : 1}]
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
          if {![info exists bin($i,$j)]} {
            continue
          }
          foreach flop $bin($i,$j) {
            set distance [expr {abs([lindex $flop 1] - $here_x) + abs([lindex $flop 2] - $here_y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $flop
              set best_distance $distance
              set best_bin $i,$j
            }
          }
        }
      }
    }
    lappend walk $best
    set position [lsearch -exact $bin($best_bin) $best]
    set bin($best_bin) [lreplace $bin($best_bin) $position $position]
    if {[llength $bin($best_bin)] == 0} {
      unset bin($best_bin)
    }
    lassign $best inst here_x here_y
  }
  return $walk
}

# 2-opt within a window
# Reverses a stretch of the walk wherever that shortens it, trying stretches of up to
# window flops, and stops after a pass without a gain. The first flop stays first.
proc scan_two_opt {walk window} {
  set count [llength $walk]
  for {set pass 0} {$pass < 5} {incr pass} {
    set gained 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $walk $i] a ax ay
      lassign [lindex $walk [expr {$i + 1}]] b bx by
      set last [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $walk $j] c cx cy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) - abs($ax - $cx) - abs($ay - $cy)}]
        if {$j + 1 < $count} {
          lassign [lindex $walk [expr {$j + 1}]] d dx dy
          set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if {$gain > 0} {
          set walk [lreplace $walk [expr {$i + 1}] $j {*}[lreverse [lrange $walk [expr {$i + 1}] $j]]]
          lassign [lindex $walk [expr {$i + 1}]] b bx by
          set gained 1
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return $walk
}

# Clock-gate order
# Flops behind one clock gate, or on the free tree, form a group that takes one stretch
# of the chain, so that a link rarely joins two clock branches whose arrivals differ
# and need hold buffers between them. The next group is the one with the flop nearest
# the end of the last, and the walk through it starts there.
proc scan_gate_order {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set here_x [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]
  set here_y [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
  set ordered {}
  while {[dict size $groups] > 0} {
    set best_distance ""
    dict for {group members} $groups {
      foreach flop $members {
        set distance [expr {abs([lindex $flop 1] - $here_x) + abs([lindex $flop 2] - $here_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best_group $group
        }
      }
    }
    set walk [scan_two_opt [scan_walk [dict get $groups $best_group] $here_x $here_y] 30]
    foreach flop $walk {
      lappend ordered [lindex $flop 0]
    }
    lassign [lindex $walk end] inst here_x here_y
    dict unset groups $best_group
  }
  return $ordered
}

set block [ord::get_db_block]

# Chain map
# SCAN_CHAINS pairs each clock port with the scan_in/scan_out indices of its chains,
# for example "core_clk {0 1} head_clk {2 3}".
if {![info exists ::env(SCAN_CHAINS)]} {
  utl::error FLW 912 "SCAN_CHAINS is not set"
}
set chain_map $::env(SCAN_CHAINS)
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN_ORDER clock_gate orders by clock gate first and location second. Unset, or
# location, orders by location alone.
set scan_order location
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
  set scan_order $::env(SCAN_ORDER)
}
if {$scan_order ni {location clock_gate}} {
  utl::error FLW 906 "SCAN_ORDER is $scan_order, not location or clock_gate"
}

# Flops without a scan twin
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 913 "[llength $plain] flops were not swapped to scan flops, first [lindex $plain 0]"
}

# Scan flops by clock port and edge
array set falling {}
array set rising {}
foreach domain [dict keys $chain_map] {
  set falling($domain) {}
  set rising($domain) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^SDF([HL])x} [$master getName] -> edge]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 914 "Scan flop [$inst getName] is not placed"
  }
  lassign [scan_clock_root [$inst findITerm CLK]] domain inverted gate
  if {![dict exists $chain_map $domain]} {
    utl::error FLW 915 "Scan flop [$inst getName] is clocked by $domain, which has no chain"
  }
  set clock_group($inst) $gate
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {($edge eq "L") != $inverted} {
    lappend falling($domain) [list $inst $x $y $gate]
  } else {
    lappend rising($domain) [list $inst $x $y $gate]
  }
}

# Chains
# Falling-edge flops lead each domain's order: a falling-edge flop behind a rising-edge
# one of the same clock would take the same bit in the same cycle.
set report_path $::env(REPORTS_DIR)/scan_chains.txt
set order_path $::env(REPORTS_DIR)/scan_order.txt
set report [open $report_path w]
set order_file [open $order_path w]
set dbu [$block getDbUnitsPerMicron]
puts $report [format "%-6s %-10s %7s %8s %7s %8s %9s  %s  %s" chain domain length falling cycles wire_um crossings first last]

dict for {domain indices} $chain_map {
  if {$scan_order eq "clock_gate"} {
    set falling_order [scan_gate_order $falling($domain)]
    set order [concat $falling_order [scan_gate_order $rising($domain)]]
  } else {
    set falling_order [scan_serpentine $falling($domain)]
    set order [concat $falling_order [scan_serpentine $rising($domain)]]
  }
  set count [llength $order]
  set chains [llength $indices]
  if {$count < $chains} {
    utl::error FLW 916 "$domain has $count scan flops for $chains chains"
  }

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $indices $chain]
    set end [expr {($chain + 1) * $count / $chains}]
    set members [lrange $order $start [expr {$end - 1}]]
    set falling_count [expr {max(0, min($end, [llength $falling_order]) - $start)}]
    set start $end

    # A tail whose output already drives a port would short two ports, so the nearest
    # flop behind it that drives none takes the end of the chain.
    for {set tail [expr {[llength $members] - 1}]} {$tail >= $falling_count} {incr tail -1} {
      set net [[[lindex $members $tail] findITerm QN] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        break
      }
    }
    if {$tail < [llength $members] - 1 && $tail >= $falling_count} {
      set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 917 "No scan_in\[$index\] or scan_out\[$index\] port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }

    set position 0
    set wire 0
    set crossings 0
    foreach inst $members {
      if {$position > 0} {
        set previous_inst [lindex $members [expr {$position - 1}]]
        lassign [$inst getLocation] x y
        lassign [$previous_inst getLocation] previous_x previous_y
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        if {$clock_group($inst) ne $clock_group($previous_inst)} {
          incr crossings
        }
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set se [$inst findITerm SE]
      if {[$se getNet] ne $scan_enable} {
        $se disconnect
        $se connect $scan_enable
      }
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${index}_$position"]
        $qn connect $previous
      }
      puts $order_file "$index $position [$inst getName]"
      incr position
    }

    # The RTL ties scan_out low, so its constant driver goes once the port is moved.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
      scan_sweep_net $old_net
    }
    $scan_out connect $previous

    set length [llength $members]
    # Falling-edge flops at the head of a chain take scan_in half a cycle early, so the
    # chain delivers its first bit one rising edge sooner than its length.
    set cycles [expr {$falling_count > 0 ? $length - 1 : $length}]
    set first [[lindex $members 0] getName]
    set last [[lindex $members end] getName]
    set wire_um [expr {$wire / $dbu}]
    puts $report [format "%-6d %-10s %7d %8d %7d %8d %9d  %s  %s" $index $domain $length $falling_count $cycles $wire_um $crossings $first $last]
    utl::info FLW 920 "Chain $index ($domain): $length flops, $falling_count falling-edge, $crossings links between clock groups"
  }
}
close $report
close $order_file

# Checks
# Every scan input must now hang on a scan flop output or a scan_in port.
set loose 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    incr loose
    continue
  }
  set driver [scan_net_driver $net]
  set ok 0
  if {$driver ne ""} {
    set source [$driver getInst]
    set ok [expr {$source ne $inst && [string match SDF* [[$source getMaster] getName]]}]
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      set ok 1
    }
  }
  if {!$ok} {
    incr loose
  }
}
if {$loose > 0} {
  utl::error FLW 921 "$loose scan flops are left off the chains"
}
utl::info FLW 922 "Chain report written to $report_path"
