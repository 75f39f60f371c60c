# Clock insertion and skew of a head alone, and of mha_top flat with its four heads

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

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
    if {$name ni {LEVEL FLOW_HOME} && ![file readable $::env($name)]} {
      stop "$::env($name) ($name) cannot be read"
    }
  }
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
need {LEVEL FLOW_HOME}
set level $::env(LEVEL)
if {$level ni {mha_head mha_top}} {
  stop "LEVEL is $level, not mha_head or mha_top"
}
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set basis extracted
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
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date$suffix
  }
}

# Head alone, slow corner
# The top drives the head's clock pins from its own tree, so the head is measured from
# its pins with undriven inputs, as in its timing views.
if {$level eq "mha_head"} {
  need ODB
  if {[info commands read_db] eq ""} {
    stop "LEVEL=mha_head reads a database: run this script in openroad"
  }
  set has_spef [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
  if {$has_spef} {
    need SPEF
  } elseif {!$estimate} {
    stop "SPEF is not set (ESTIMATE=1 estimates placement parasitics instead)"
  }
  if {[catch {read_db $::env(ODB)} message]} {
    stop "read_db $::env(ODB): $message"
  }
  foreach library $libraries {
    if {![file readable $library]} {
      stop "$library cannot be read"
    }
    read_liberty $library
  }
  set ::clock_tree_built 1
  set ::head_views 1
  set faults [complaints [quietly {read_sdc constraints/mha_head_func.sdc}]]
  result sdc [expr {[llength $faults] == 0}] "constraints/mha_head_func.sdc, [llength $faults] messages [lrange $faults 0 2]"
  set_propagated_clock [all_clocks]
  if {$has_spef} {
    set faults [complaints [quietly {read_spef $::env(SPEF)}]]
    result spef [expr {[llength $faults] == 0}] "$::env(SPEF), [llength $faults] messages [lrange $faults 0 2]"
  } else {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source flow/scripts/head_rc.tcl
    estimate_parasitics -placement
    set basis "placement parasitics from estimate_parasitics"
  }
  set limits {core_clk {insertion 250 skew 80} head_clk {insertion 400 skew 80}}
  set srams {}
}

# mha_top flat, slow corner
# Each head copy is linked to the head's netlist.
if {$level eq "mha_top"} {
  need {TOP_NETLIST HEAD_NETLIST}
  set has_spef [expr {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""}]
  if {$has_spef} {
    need FLAT_SPEF
  } elseif {!$estimate} {
    stop "FLAT_SPEF is not set (ESTIMATE=1 measures without it)"
  } else {
    set basis "no SPEF"
  }
  lappend libraries {*}[lsort [glob -nocomplain $library_dir/fake*.lib]]
  foreach library $libraries {
    if {![file readable $library]} {
      stop "$library cannot be read"
    }
    read_liberty $library
  }
  set_cmd_units -time ps -capacitance fF
  set faults [complaints [quietly {
    read_verilog $::env(HEAD_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design mha_top
  }]]
  if {[llength $faults] > 0} {
    stop "linking mha_top: [llength $faults] messages, [lrange $faults 0 2]"
  }
  foreach head {0 1 2 3} {
    set cell [get_cells -quiet u_head$head]
    set leaves [llength [get_cells -quiet u_head$head/*]]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mha_head" || $leaves == 0} {
      stop "u_head$head is missing from $::env(TOP_NETLIST) or not linked to $::env(HEAD_NETLIST)"
    }
  }
  # The heads and the top in one SPEF (scripts/spef_merge.py), so that a clock net into
  # a head is one network from the top's buffer to the cells behind the head's pin.
  if {$has_spef} {
    set faults [complaints [quietly {read_spef $::env(FLAT_SPEF)}]]
    result spef [expr {[llength $faults] == 0}] "$::env(FLAT_SPEF), [llength $faults] messages [lrange $faults 0 2]"
  }
  set ::clock_tree_built 1
  set faults [complaints [quietly {read_sdc constraints/mha_top_func.sdc}]]
  result sdc [expr {[llength $faults] == 0}] "constraints/mha_top_func.sdc, [llength $faults] messages [lrange $faults 0 2]"
  set_propagated_clock [all_clocks]
  set limits {core_clk {insertion 595 skew 80 hierarchy 100 pin 300 head 250}}
  foreach head {0 1 2 3} {
    dict set limits head_clk_$head {insertion 595 skew 80 pin 100 head 400}
  }
  set srams {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *] {
    lappend srams [get_property $cell ref_name]
  }
  set srams [lsort -unique $srams]
}

# Parasitics complete
# Missing parasitics fail the run, but the trees are still measured so that their figures
# can be read.
if {$failures > 0} {
  puts "check_tree $level: $checks checks, $failures failed, stopped before measuring"
  exit 1
}
if {$basis eq "extracted"} {
  annotation
  if {$failures > 0} {
    puts "check_tree $level: $checks checks, $failures failed before measuring; measuring goes on, and the run fails"
  }
}

# Scheduled sinks
# A register or SRAM clock pin listed here keeps its insertion limit but leaves the skew.
# Its offset from the mean of the others is limited to 150 ps, and the skew schedule
# must list it with its offset, paths and hold cost.
set scheduled {}
if {[info exists ::env(SCHEDULED)] && $::env(SCHEDULED) ne ""} {
  need SCHEDULED
  set file [open $::env(SCHEDULED)]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s*$} $line -> pin]} {
      close $file
      stop "$::env(SCHEDULED) line $number is not one pin name: $line"
    }
    dict set scheduled $pin 1
  }
  close $file
}

# Sink latencies
# Each register's latency is the midpoint of the early and late arrival of its active
# edge, derates included, as the sign-off takes it for port budgets.
set latencies [::clock_arrival::latencies $srams]
set found {}

# SRAM clock pins are sinks like registers, at the midpoint of their rising edge. They
# are measured here because the sign-off's helper takes only pins with a clock-to-output
# arc, which leaves out the write clock of every regfile.
set sram_pins 0
set unclocked {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    incr sram_pins
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $arrivals] == 0} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock corners} $arrivals {
      dict set latencies $clock $pin $corners
    }
  }
}

proc spread {times} {
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  return [list $earliest $latest [expr {$latest - $earliest}]]
}

proc judge_skew {name times limit what} {
  lassign [spread $times] earliest latest skew
  result $name [expr {$skew <= $limit}] [format "%.1f ps from %.1f to %.1f ps over %d %s (at most %d ps)" \
    $skew $earliest $latest [llength $times] $what $limit]
}

dict for {clock limit} $limits {
  if {![dict exists $latencies $clock]} {
    result insertion/$clock 0 "no sink is clocked by $clock"
    continue
  }
  set all {}
  set top {}
  set balanced {}
  set by_head {}
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name $pin]
    set time [ps [lindex [dict values $corners] 0]]
    lappend all $time
    if {[dict exists $scheduled $name]} {
      dict set found $name [list $clock $time]
      continue
    }
    lappend balanced $time
    if {[regexp {^(u_head[0-3])/} $name -> head]} {
      dict lappend by_head $head $time
    } else {
      lappend top $time
    }
  }

  lassign [spread $all] earliest latest
  set insertion [dict get $limit insertion]
  result insertion/$clock [expr {$latest <= $insertion}] \
    [format "%d sinks, latest %.1f ps, earliest %.1f ps (at most %d ps)" [llength $all] $latest $earliest $insertion]

  if {$level eq "mha_head"} {
    judge_skew skew/$clock $balanced [dict get $limit skew] registers
    continue
  }

  # The top's own sinks, and the whole hierarchy
  if {$clock eq "core_clk"} {
    if {[llength $top] == 0} {
      result skew/$clock/top 0 "no sink of the top's own"
    } else {
      judge_skew skew/$clock/top $top [dict get $limit skew] "registers and SRAM clock pins of the top"
    }
    judge_skew skew/$clock/hierarchy $balanced [dict get $limit hierarchy] "sinks of the top and the heads"
  } else {
    judge_skew skew/$clock $balanced [dict get $limit skew] sinks
  }

  # Split at each head pin
  # The head's part is measured from the cells that its clock pin drives inside.
  foreach head {0 1 2 3} {
    if {$clock eq "core_clk"} {
      set port core_clk
    } elseif {$clock eq "head_clk_$head"} {
      set port head_clk
    } else {
      continue
    }
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_head$head/$port]] {
      if {[get_property $pin direction] ne "input" || [$pin is_hierarchical]} {
        continue
      }
      dict for {key seconds} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {$key eq $clock} {
          lappend entry [ps [lindex [dict values $seconds] 0]]
        }
      }
    }
    if {[llength $entry] == 0 || ![dict exists $by_head u_head$head]} {
      result split/$clock/u_head$head 0 "no arrival at u_head$head/$port or no register behind it"
      continue
    }
    set pin_time [tcl::mathfunc::max {*}$entry]
    set inside [expr {[tcl::mathfunc::max {*}[dict get $by_head u_head$head]] - $pin_time}]
    set pin_limit [dict get $limit pin]
    set head_limit [dict get $limit head]
    result split/$clock/u_head$head [expr {$pin_time <= $pin_limit && $inside <= $head_limit}] \
      [format "%.1f ps to the pin (at most %d ps), %.1f ps inside (at most %d ps)" \
        $pin_time $pin_limit $inside $head_limit]
  }
}

# Scheduled offsets
foreach pin [dict keys $scheduled] {
  if {![dict exists $found $pin]} {
    result scheduled/$pin 0 "listed in $::env(SCHEDULED) but no register or SRAM clock pin of a measured clock"
    continue
  }
  lassign [dict get $found $pin] clock time
  set others {}
  dict for {other corners} [dict get $latencies $clock] {
    if {![dict exists $scheduled [get_full_name $other]]} {
      lappend others [ps [lindex [dict values $corners] 0]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
  set offset [expr {$time - $mean}]
  result scheduled/$pin [expr {abs($offset) <= 150}] \
    [format "%s at %.1f ps, %+.1f ps from the mean (at most 150 ps)" $clock $time $offset]
}

# Scheduled sinks in the skew schedule
# Each must have its offset row there, a setup path at SS and a hold path at FF. Rows
# are read by the table that holds them, and a row that fits none stops the check.
if {[dict size $scheduled] > 0} {
  set schedule doc/skew_schedule.rst
  if {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""} {
    set schedule $::env(SKEW_SCHEDULE)
  }
  if {![file readable $schedule]} {
    stop "$schedule cannot be read"
  }
  set number {[-+]?\d+\.\d+}
  set path {(capture|launch)\s+``\S+``\s+``\S+``}
  set forms [list \
    offset "^``(\\S+)``\\s+``\\S+``\\s+$number\\s+$number\\s+$number\\s+(met|missed)\$" \
    setup "^``(\\S+)``\\s+$path\\s+$number\\s+$number\$" \
    hold "^``(\\S+)``\\s+$path\\s+$number\\s+$number\\s+\\d+\$"]
  set file [open $schedule]
  set listed {}
  set section ""
  set table ""
  set previous ""
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    # A section title is the line above an unbroken rule of = signs.
    if {[regexp {^=+$} $line] && ![regexp {^=*$} $previous]} {
      set section $previous
      set table ""
    }
    set previous $line
    if {$section ne "Scheduled sinks"} {
      continue
    }
    if {[regexp {^sink\s+clock\s} $line]} {
      set table offset
    } elseif {[regexp {^sink\s+side\s.*hold slack} $line]} {
      set table hold
    } elseif {[regexp {^sink\s+side\s} $line]} {
      set table setup
    } elseif {[string match "``*" $line]} {
      if {$table eq "" || ![regexp [dict get $forms $table] $line -> pin]} {
        close $file
        stop "$schedule line $line_number is not read: $line"
      }
      dict lappend listed $pin $table
    }
  }
  close $file
  foreach pin [dict keys $scheduled] {
    set tables [expr {[dict exists $listed $pin] ? [dict get $listed $pin] : {}}]
    set missing {}
    foreach table {offset setup hold} {
      if {$table ni $tables} {
        lappend missing $table
      }
    }
    if {[llength $missing] > 0} {
      result listed/$pin 0 "$schedule has no [join $missing {, }] row for it"
    } else {
      result listed/$pin 1 [format "in %s with its offset, %d setup and %d hold paths" $schedule \
        [llength [lsearch -all $tables setup]] [llength [lsearch -all $tables hold]]]
    }
  }
}

# SRAM clock pins
# They are in the skew above unless scheduled, and each must get a clock.
if {$level eq "mha_top"} {
  set times {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      if {[string match fake* [get_property [$pin instance] ref_name]]} {
        lappend times [ps [lindex [dict values $corners] 0]]
      }
    }
  }
  if {$sram_pins == 0} {
    result sram_clocks 0 "no SRAM clock pin found"
  } elseif {[llength $unclocked] > 0} {
    result sram_clocks 0 "[llength $unclocked] of $sram_pins SRAM clock pins get no clock {[lrange $unclocked 0 2]}"
  } else {
    lassign [spread $times] earliest latest
    result sram_clocks [expr {$latest <= 595}] \
      [format "%d pins from %.1f to %.1f ps (at most 595 ps)" $sram_pins $earliest $latest]
  }
}

puts "check_tree $level: $checks checks, $failures failed"
if {$basis ne "extracted"} {
  puts "FAIL estimate: $basis, so these figures are an estimate and no sign-off result"
  exit 1
}
exit [expr {$failures > 0 || $checks == 0}]
