# Flat timing of mha_top with its four heads, one mode and corner a session

set failures 0
set checks 0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc stop {detail} {
  puts "FAIL inputs: $detail"
  exit 1
}

proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $message"
  }
  return $text
}

# Warnings and errors in a command's output, as sta or openroad prints them
proc complaints {text} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# Drivers left without parasitics. One that loads nothing (a tree builder's dummy load,
# a dangling repair buffer) changes no delay, so only loaded ones and partly annotated
# nets count. Loads are counted on the timing graph, which sees through the hierarchy.
proc annotation {} {
  set text [quietly {report_parasitic_annotation -report_unannotated}]
  set counts {}
  set listed {}
  set kind ""
  set unread {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    # Drivers are indented by one space, the loads of a partly annotated net by two.
    if {[regexp {^  +\S+$} $line]} {
      continue
    }
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      lappend unread $line
      continue
    }
    dict lappend listed $kind $name
  }
  set loaded {}
  set idle 0
  foreach name [expr {[dict exists $listed unannotated] ? [dict get $listed unannotated] : {}}] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unread $name
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "" || $vertex eq "NULL"} {
      lappend unread $name
      continue
    }
    set loads 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
    if {$loads > 0} {
      lappend loaded $name
    } else {
      incr idle
    }
  }
  set partial {}
  if {[dict exists $listed {partially unannotated}]} {
    set partial [dict get $listed {partially unannotated}]
  }
  if {[dict size $counts] != 2 || [llength $unread] > 0} {
    result annotation 0 "report_parasitic_annotation not read: counts $counts, unread [lrange $unread 0 2]"
  } else {
    set partly [dict get $counts {partially unannotated}]
    result annotation [expr {[llength $loaded] == 0 && $partly == 0}] \
      "[llength $loaded] loaded drivers without parasitics {[lrange $loaded 0 2]},\
       $partly partly without {[lrange $partial 0 2]}, $idle without that drive no load"
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Inputs
foreach name {MODE CORNER FLOW_HOME TOP_NETLIST HEAD_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} {
  stop "MODE is $mode, not func or shift"
}
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $corner]} {
  stop "CORNER is $corner, not slow, typical or fast"
}
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set sdc constraints/mha_top_$mode.sdc
set spefs {}
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
  set spefs [list $::env(FLAT_SPEF)]
} elseif {!$estimate} {
  stop "FLAT_SPEF is not set (ESTIMATE=1 times without it)"
}
foreach path [list $::env(TOP_NETLIST) $::env(HEAD_NETLIST) $sdc {*}$spefs] {
  if {![file readable $path]} {
    stop "$path cannot be read"
  }
}
set tag $mode/$corner

# Libraries of the corner
# Standard cells come first, so that the session keeps their picosecond unit.
set flavor [dict get $corners $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
set groups {
  AO 211120 .lib.gz
  INVBUF 220122 .lib.gz
  OA 211120 .lib.gz
  SIMPLE 211120 .lib.gz
  SEQ 220123 .lib
}
foreach vt {L R SL} {
  foreach {group date suffix} $groups {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}VT_${flavor}_nldm_$date$suffix
  }
}
lappend libraries {*}[lsort [glob -nocomplain $library_dir/fake*.lib]]
foreach library $libraries {
  if {![file readable $library]} {
    stop "$library cannot be read"
  }
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# Netlists
set text [quietly {
  read_verilog $::env(HEAD_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design mha_top
}]
set link_faults [complaints $text]
if {[llength $link_faults] > 0} {
  stop "linking mha_top: [llength $link_faults] messages, [lrange $link_faults 0 2]"
}
set head_cells [llength [get_cells -quiet u_head0/*]]
foreach head {0 1 2 3} {
  set cell [get_cells -quiet u_head$head]
  if {[llength $cell] != 1} {
    result link/u_head$head 0 "no instance u_head$head in $::env(TOP_NETLIST)"
    continue
  }
  set reference [get_property $cell ref_name]
  set leaves [llength [get_cells -quiet u_head$head/*]]
  result link/u_head$head [expr {$reference eq "mha_head" && $leaves > 0 && $leaves == $head_cells}] \
    "$reference with $leaves cells from $::env(HEAD_NETLIST)"
}
if {$failures > 0} {
  puts "flat_timing $tag: $checks checks, $failures failed, stopped before timing"
  exit 1
}

# Parasitics
# The heads and the top in one SPEF (scripts/spef_merge.py), so that a net that crosses
# a head's edge is one network from its driver to every load on both sides.
foreach spef $spefs {
  set faults [complaints [quietly {read_spef $spef}]]
  result spef [expr {[llength $faults] == 0}] "$spef, [llength $faults] messages [lrange $faults 0 2]"
}
if {$failures > 0} {
  puts "flat_timing $tag: $checks checks, $failures failed, stopped before timing"
  exit 1
}
# Missing parasitics fail the run, but timing still goes on so that its figures can be read.
annotation
if {$failures > 0 && !$estimate} {
  puts "flat_timing $tag: $checks checks, $failures failed before timing; timing goes on, and the run fails"
}

# Constraints
# Port budgets take a reference pin at the mean clock arrival, as after the tree.
set ::clock_tree_built 1
set faults [complaints [quietly {read_sdc $sdc}]]
result sdc [expr {[llength $faults] == 0}] "$sdc, [llength $faults] messages [lrange $faults 0 2]"
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossings inside the heads
# Flat, the heads' core_clk/head_clk crossings meet the top's clocks, which the top's
# constraints never relate because no top register uses head_clk_N. Each gets the
# bound that the head's own constraints give it: Gray pointers and handshakes through
# two-flop synchronizers, one core period apart at most, and no hold check.
if {$mode eq "func"} {
  foreach head {0 1 2 3} {
    set link_clock [get_clocks head_clk_$head]
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $link_clock
    set_max_delay 1250 -ignore_clock_latency -from $link_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $link_clock
    set_false_path -hold -from $link_clock -to [get_clocks core_clk]
  }
}

# Shift exceptions inside the heads
# Flat, each head's core_clk pin comes some 250 ps after its head_clk pin, so the paths
# that the head's shift constraints cut for hold (its synchronizer first stages) miss hold
# here. Each head instance gets those cuts. An exception there in any other form fails,
# because it is not carried over.
if {$mode eq "shift"} {
  set head_sdc constraints/mha_head_shift.sdc
  set patterns {}
  set unread {}
  if {![file readable $head_sdc]} {
    lappend unread "$head_sdc cannot be read"
  } else {
    set channel [open $head_sdc]
    set command ""
    foreach line [split [read $channel] "\n"] {
      append command $line "\n"
      if {![info complete $command]} {
        continue
      }
      set command [string trim $command]
      if {[string index $command 0] ne "#" && [regexp {set_(false_path|multicycle_path|max_delay|min_delay)} $command]} {
        if {[regexp {^set_false_path -hold -to \[get_pins \{([^\}]+)\}\]$} $command -> listed]} {
          lappend patterns {*}$listed
        } else {
          lappend unread $command
        }
      }
      set command ""
    }
    close $channel
  }
  result head_shift/sdc [expr {[llength $unread] == 0}] \
    "$head_sdc, [llength $patterns] pin patterns cut for hold, [llength $unread] other exceptions not carried over [lrange $unread 0 1]"
  foreach head {0 1 2 3} {
    set empty [lmap pattern $patterns {
      expr {[llength [get_pins -quiet u_head$head/$pattern]] ? [continue] : $pattern}
    }]
    set pins [get_pins -quiet [lmap pattern $patterns {string cat u_head$head/ $pattern}]]
    if {[llength $pins] > 0} {
      set_false_path -hold -to $pins
    }
    result head_shift/u_head$head [expr {[llength $empty] == 0}] \
      "[llength $pins] pins cut for hold, [llength $empty] patterns matching none {[lrange $empty 0 2]}"
  }
}

# Setup and hold by path group
# A group is a capture clock, or the recovery/removal, path-delay or clock-gating checks.
# Violated endpoints are counted by the side of the head edge where each path starts
# and ends. REPORT_DIR, if set, takes the worst path of every group in full.
proc side {pin} {
  return [expr {[regexp {^u_head[0-3]/} [get_full_name $pin]] ? "head" : "top"}]
}

set report_dir ""
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  set report_dir $::env(REPORT_DIR)
  file mkdir $report_dir
}
sta::worst_slack_cmd max
foreach {check delay} {setup max hold min} {
  set report_file $report_dir/${mode}_${corner}_$check.rpt
  if {$report_dir ne ""} {
    file delete $report_file
  }
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    # A path found is freed by the next search, so it is read at once.
    set path [lindex $worst 0]
    set wns [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set route "[get_full_name $start] ([side $start]) to [get_full_name $end] ([side $end])"
    set tns 0.0
    set violations 0
    set sides {}
    if {$wns < 0} {
      foreach path [find_timing_paths -path_group [list $group] -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr violations
          dict incr sides "[side [get_property $path startpoint]] to [side [get_property $path endpoint]]"
        }
      }
    }
    set counts [join [lmap {key count} $sides {string cat "$count $key"}] ", "]
    result "$check/$tag/[string map {" " _} $group]" [expr {$wns >= 0}] \
      [format "WNS %+.1f ps, TNS %.1f ps, %d endpoints violated%s; worst %s" $wns $tns $violations \
        [expr {$counts eq "" ? "" : " ($counts)"}] $route]
    if {$report_dir ne ""} {
      report_checks -path_group [list $group] -path_delay $delay -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report_file
    }
  }
  set overall [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  result "$check/$tag/all" [expr {$overall >= 0}] \
    [format "worst %+.1f ps over every group" $overall]
}

# Clock at the heads' pins
# The head's own sign-off drives its clock ports from a BUFx2 at no latency. Flat, each
# pin gets the top's tree, so its arrival and slew at the cells behind the pin are shown.
foreach head {0 1 2 3} {
  foreach port {core_clk head_clk} {
    set early {}
    set late {}
    set slews {}
    set cells 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_head$head/$port]] {
      if {[get_property $pin direction] ne "input" || [$pin is_hierarchical]} {
        continue
      }
      incr cells
      set vertex [lindex [$pin vertices] 0]
      foreach {bound times} {min early max late} {
        dict for {key seconds} [::clock_arrival::edges $vertex rise $bound] {
          lappend $times [ps $seconds]
        }
      }
      lappend slews [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]
    }
    if {[llength $early] == 0 || [llength $late] == 0} {
      result clock_pin/$tag/u_head$head/$port 0 "no clock arrives at the $cells cells behind the pin"
      continue
    }
    puts [format "NOTE clock_pin/%s/u_head%d/%s: rise at %.1f to %.1f ps, slew %.1f to %.1f ps, at %d cells" \
      $tag $head $port [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] $cells]
  }
}

# Budgets from the clock source
# The top has no head_clk_N register, so the sign-off of the top alone counts the
# budgets of head N's link ports and link-side scan ports from the clock source. Flat,
# the same constraints take a head register at the mean arrival as reference, which
# moves outputs and input hold later by that register's arrival. That arrival, late
# side, is taken off again here.
if {$mode eq "func"} {
  foreach head {0 1 2 3} {
    set clock head_clk_$head
    set words [at_mean_arrival $clock]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
      result source/$tag/h$head 0 "no reference register for $clock"
      continue
    }
    set reference [lindex $words [expr {$index + 1}]]
    set vertex [lindex [$reference vertices] 0]
    set late {}
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $key 0] eq $clock} {
        lappend late [ps $seconds]
      }
    }
    if {[llength $late] == 0} {
      result source/$tag/h$head 0 "no arrival of $clock at [get_full_name $reference]"
      continue
    }
    set shift [tcl::mathfunc::max {*}$late]
    set first [expr {4 * $head + 2}]
    set second [expr {4 * $head + 3}]
    set patterns [list "h${head}_m2s_*" "h${head}_s2m_*" "scan_in\[$first\]" "scan_in\[$second\]" \
                    "scan_out\[$first\]" "scan_out\[$second\]"]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    # A path found is freed by the next search, so its slack is read at once.
    set output_setup {}
    set input_hold {}
    if {[llength $outputs] > 0} {
      foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1] {
        set output_setup [expr {[get_property $path slack] - $shift}]
        set output_port [get_full_name [get_property $path endpoint]]
      }
    }
    if {[llength $inputs] > 0} {
      foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 1] {
        set input_hold [expr {[get_property $path slack] - $shift}]
        set input_port [get_full_name [get_property $path startpoint]]
      }
    }
    if {$output_setup eq "" || $input_hold eq ""} {
      result source/$tag/h$head 0 "no timed path through [llength $outputs] outputs or [llength $inputs] inputs"
      continue
    }
    result source/$tag/h$head [expr {$output_setup >= 0 && $input_hold >= 0}] \
      [format "output setup %+.1f ps (%s), input hold %+.1f ps (%s), reference %s at %.1f ps taken off" \
        $output_setup $output_port $input_hold $input_port [get_full_name $reference] $shift]
  }
}

puts "flat_timing $tag: $checks checks, $failures failed"
if {$estimate} {
  puts "FAIL estimate: ESTIMATE=1, read [expr {[llength $spefs] ? [join $spefs {, }] : {no SPEF}}], so these figures are no sign-off result"
  exit 1
}
exit [expr {$failures > 0 || $checks == 0}]
