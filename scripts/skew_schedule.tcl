# Clock arrival of every sink of mha_top flat with its heads, and any scheduled offset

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

proc complaints {text} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Inputs
foreach name {CORNER FLOW_HOME TOP_NETLIST HEAD_NETLIST FLAT_SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set corners {slow SS fast FF}
if {![dict exists $corners $corner]} {
  stop "CORNER is $corner, not slow or fast"
}
set sdc constraints/mha_top_func.sdc
set inputs [list $::env(TOP_NETLIST) $::env(HEAD_NETLIST) $::env(FLAT_SPEF) $sdc]
# The sinks scheduled at SS are costed for hold at FF, so the fast run reads the slow report.
if {$corner eq "fast"} {
  if {![info exists ::env(SLOW_REPORT)] || $::env(SLOW_REPORT) eq ""} {
    stop "SLOW_REPORT is not set"
  }
  lappend inputs $::env(SLOW_REPORT)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "$path cannot be read"
  }
}

# Libraries of the corner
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

# Flat netlist and one joined SPEF
set faults [complaints [quietly {
  read_verilog $::env(HEAD_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design mha_top
}]]
if {[llength $faults] > 0} {
  stop "linking mha_top: [llength $faults] messages, [lrange $faults 0 2]"
}
foreach head {0 1 2 3} {
  if {[llength [get_cells -quiet u_head$head/*]] == 0} {
    stop "u_head$head is not linked to $::env(HEAD_NETLIST)"
  }
}
set faults [complaints [quietly {read_spef $::env(FLAT_SPEF)}]]
if {[llength $faults] > 0} {
  stop "$::env(FLAT_SPEF): [llength $faults] messages, [lrange $faults 0 2]"
}
set ::clock_tree_built 1
set faults [complaints [quietly {read_sdc $sdc}]]
if {[llength $faults] > 0} {
  stop "$sdc: [llength $faults] messages, [lrange $faults 0 2]"
}
set_propagated_clock [all_clocks]

# The heads' own crossings, bounded as in their constraints (scripts/flat_timing.tcl)
foreach head {0 1 2 3} {
  set link_clock [get_clocks head_clk_$head]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $link_clock
  set_max_delay 1250 -ignore_clock_latency -from $link_clock -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $link_clock
  set_false_path -hold -from $link_clock -to [get_clocks core_clk]
}

# Sink latencies
# Every register clock pin and SRAM clock pin, at the midpoint of its early and late
# arrival, as the tree check takes it. The sign-off's helper finds only pins with a
# clock-to-output arc, so the SRAM clock pins are measured here, a regfile's write clock
# among them.
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *]
set srams {}
foreach cell $macros {
  lappend srams [get_property $cell ref_name]
}
set latencies [::clock_arrival::latencies [lsort -unique $srams]]
set sram_pins 0
foreach cell $macros {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    incr sram_pins
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $arrivals] == 0} {
      stop "SRAM clock pin [get_full_name $pin] gets no clock"
    }
    dict for {clock corners} $arrivals {
      dict set latencies $clock $pin $corners
    }
  }
}
if {$sram_pins == 0} {
  stop "no SRAM clock pin found"
}
set report [open $::env(OUT).tmp w]
puts $report "report skew_schedule corner $corner"
foreach name {TOP_NETLIST HEAD_NETLIST FLAT_SPEF} {
  puts $report "input $name $::env($name)"
}

proc summary {times} {
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [format "%d %.2f %.2f %.2f" [llength $times] $earliest $latest $mean]
}

# The sinks scheduled at SS are costed for hold at FF, so the fast run takes them from
# the slow report instead of its own window.
set slow_scheduled {}
if {$corner eq "fast"} {
  set file [open $::env(SLOW_REPORT)]
  while {[gets $file line] >= 0} {
    if {[regexp {^scheduled (\S+) (\S+) \S+ \S+$} $line -> clock name]} {
      dict set slow_scheduled $name $clock
    }
  }
  close $file
}

# The skew limit that sets each clock's balanced window. cfg_clk has no limit of its
# own and takes the top's.
set limits {core_clk 100 head_clk_0 80 head_clk_1 80 head_clk_2 80 head_clk_3 80 cfg_clk 80}
set scheduled {}
dict for {clock limit} $limits {
  if {![dict exists $latencies $clock]} {
    stop "no sink is clocked by $clock"
  }
  set sinks {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend sinks [list [ps [lindex [dict values $corners] 0]] [get_full_name $pin] $pin]
  }
  set sinks [lsort -real -index 0 $sinks]

  # Balanced window: the span of the limit's width that holds the most sinks
  set count [llength $sinks]
  set best 0
  set first 0
  set last 0
  for {set lower 0; set upper 0} {$lower < $count} {incr lower} {
    while {$upper < $count && [lindex $sinks $upper 0] - [lindex $sinks $lower 0] <= $limit} {
      incr upper
    }
    if {$upper - $lower > $best} {
      set best [expr {$upper - $lower}]
      set first $lower
      set last [expr {$upper - 1}]
    }
  }
  set window_low [lindex $sinks $first 0]
  set window_high [lindex $sinks $last 0]

  # A sink is scheduled when it lies outside the window by more than the limit. Every
  # other sink, register or SRAM clock pin, stays in the skew groups.
  set balanced {}
  set offsets {}
  set groups {}
  foreach sink $sinks {
    lassign $sink time name pin
    if {$corner eq "fast"} {
      set off [dict exists $slow_scheduled $name]
    } else {
      set off [expr {$time < $window_low - $limit || $time > $window_high + $limit}]
    }
    if {$off} {
      lappend offsets $sink
      continue
    }
    lappend balanced $time
    set level [expr {[regexp {^(u_head[0-3])/} $name -> head] ? $head : "top"}]
    set kind [expr {[string match fake* [get_property [$pin instance] ref_name]] ? "srams" : "registers"}]
    dict lappend groups "$level $kind" $time
  }
  if {[llength $balanced] == 0} {
    stop "every $clock sink is scheduled"
  }
  set mean [expr {[tcl::mathop::+ {*}$balanced] / double([llength $balanced])}]
  puts $report [format "clock %s limit %d window %.2f %.2f inside %d sinks %d scheduled %d" \
    $clock $limit $window_low $window_high $best $count [llength $offsets]]
  foreach key [lsort [dict keys $groups]] {
    puts $report "group $clock $key [summary [dict get $groups $key]]"
  }
  foreach sink $offsets {
    lassign $sink time name
    puts $report [format "scheduled %s %s %.2f %+.2f" $clock $name $time [expr {$time - $mean}]]
    dict set scheduled $name [list $clock [expr {$time - $mean}]]
  }
}
if {$corner eq "fast"} {
  foreach name [dict keys $slow_scheduled] {
    if {![dict exists $scheduled $name]} {
      stop "$name, scheduled at SS, is no sink of [dict get $slow_scheduled $name] at FF"
    }
  }
}

# Arrival at each head's clock pins, at the cells behind the pin
foreach head {0 1 2 3} {
  foreach {port clock} [list core_clk core_clk head_clk head_clk_$head] {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_head$head/$port]] {
      if {[get_property $pin direction] ne "input" || [$pin is_hierarchical]} {
        continue
      }
      dict for {key seconds} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {$key eq $clock} {
          lappend times [ps [lindex [dict values $seconds] 0]]
        }
      }
    }
    if {[llength $times] == 0} {
      stop "no $clock arrival behind u_head$head/$port"
    }
    puts $report [format "pin %s u_head%d %.2f" $clock $head [tcl::mathfunc::max {*}$times]]
  }
}

# Paths of the scheduled sinks
# At SS, the worst setup path that each one captures and launches, and at FF the worst
# hold path on each side with the hold buffers on it. Each slack is given again with
# the sink at the balanced mean (its offset taken off), so that an early sink shows its
# hold cost on the paths it launches and a late one on those it captures.
proc hold_buffers {path} {
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [regexp {(^|/)hold\d+$} [get_full_name [$pin instance]]]} {
      incr count
    }
  }
  return $count
}

dict for {name entry} $scheduled {
  lassign $entry clock offset
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "no pin $name of a scheduled sink"
  }
  set cell [$pin instance]
  foreach {side option sign} {capture -to -1 launch -from 1} {
    if {$corner eq "slow"} {
      foreach path [find_timing_paths $option $cell -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        puts $report [format "setup %s %s %s %s %.2f %.2f" $name $side \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
          $slack [expr {$slack + $sign * $offset}]]
      }
    } else {
      foreach path [find_timing_paths $option $cell -path_delay min -group_path_count 1] {
        set slack [get_property $path slack]
        puts $report [format "hold %s %s %s %s %.2f %.2f %d" $name $side \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
          $slack [expr {$slack - $sign * $offset}] [hold_buffers $path]]
      }
    }
  }
}

puts $report "end"
close $report
file rename -force $::env(OUT).tmp $::env(OUT)
puts "skew_schedule $corner: [dict size $scheduled] scheduled sinks, report $::env(OUT)"
