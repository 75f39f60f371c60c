# A level's timing model against the level's own timing at one corner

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

# Tolerance
# The constraints agree to rounding. An output table takes the port net as a lumped
# capacitance, which left scan_out[0] of the head (eco2, SS, 9.1 fF of wire) 2.0 ps early.
# A stale model or another corner moves arcs by tens of picoseconds.
proc tolerance {value} {
  return [expr {max(2.0, 0.01 * abs($value))}]
}

# Inputs
foreach name {LEVEL CORNER MODEL NETLIST SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
if {$level ni {mha_head mha_top}} {
  stop "LEVEL is $level, not mha_head or mha_top"
}
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $corner]} {
  stop "CORNER is $corner, not slow, typical or fast"
}
set sdc constraints/${level}_func.sdc
set inputs [list $::env(MODEL) $::env(NETLIST) $::env(SPEF) $sdc]
if {$level eq "mha_top"} {
  if {![info exists ::env(HEAD_VIEWS)] || $::env(HEAD_VIEWS) eq ""} {
    stop "HEAD_VIEWS is not set"
  }
  lappend inputs $::env(HEAD_VIEWS)/mha_head_$corner.lib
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
if {$level eq "mha_top"} {
  lappend libraries {*}[lsort [glob -nocomplain $library_dir/fake*.lib]]
  lappend libraries $::env(HEAD_VIEWS)/mha_head_$corner.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "$library cannot be read"
  }
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# Netlist
set faults [complaints [quietly {
  read_verilog $::env(NETLIST)
  link_design $level
}]]
if {[llength $faults] > 0} {
  stop "linking $level: [llength $faults] messages, [lrange $faults 0 2]"
}

# Constraints as the views read them
# The views are written without driving cells, so set_driving_cell is skipped while
# the constraints are read. The tree is not yet marked as built, so every port delay is
# counted from its clock's source and not from a register at the mean arrival.
set ::head_views 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set faults [complaints [quietly {read_sdc $sdc}]]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
result sdc [expr {[llength $faults] == 0}] "$sdc, [llength $faults] messages [lrange $faults 0 2]"

# Parasitics
# They are read after the port loads: a load set later did not reach the reduced
# networks of the port nets (up_wdata[103] of the head kept its 4 fF arrival at 1.44 fF).
set faults [complaints [quietly {read_spef $::env(SPEF)}]]
result spef [expr {[llength $faults] == 0}] "$::env(SPEF), [llength $faults] messages [lrange $faults 0 2]"
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write_timing_model leaves out derates and clock uncertainty, which the level above
# applies to the model's arcs, so they are left out here as well.
unset_timing_derate

if {$failures > 0} {
  puts "check_model $level $corner: $checks checks, $failures failed, stopped before comparing"
  exit 1
}

# Model arcs
# Every line inside the cell must be one that is read here, so that a group which the
# comparison does not know stops it.
proc numbers {text} {
  return [lmap value [split [string map {" " ""} $text] ","] {expr {double($value)}}]
}

set arcs {}
set wires {}
set unread {}
set depth 0
set in_cell 0
set pin ""
set arc {}
set table ""
set number 0
set file [open $::env(MODEL)]
while {[gets $file line] >= 0} {
  incr number
  set text [string trim $line]
  if {!$in_cell} {
    if {[regexp {^cell\s*\("?([^")]+)"?\)\s*\{$} $text -> name]} {
      if {$name ne $level} {
        lappend unread "$number: cell $name, not $level"
      }
      set in_cell 1
      set depth 1
    }
    continue
  }
  if {$text eq ""} {
    continue
  }
  if {$text eq "\}"} {
    incr depth -1
    if {$table ne ""} {
      set table ""
    } elseif {[dict size $arc] > 0} {
      dict lappend arcs $pin $arc
      set arc {}
    } elseif {$depth == 0} {
      set in_cell 0
    } else {
      set pin ""
    }
    continue
  }
  if {[regexp {^(pin|bus)\s*\("([^"]+)"\)\s*\{$} $text -> kind name]} {
    incr depth
    set pin [expr {$kind eq "pin" ? $name : ""}]
    continue
  }
  if {$text eq "timing() \{"} {
    incr depth
    set arc {type "" related ""}
    continue
  }
  if {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((scalar|template_\d+)\)\s*\{$} $text -> table]} {
    incr depth
    continue
  }
  if {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $text -> related]} {
    dict set arc related $related
    continue
  }
  if {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $text -> type]} {
    dict set arc type $type
    continue
  }
  if {$table ne "" && [regexp {^index_1\("([^"]+)"\);$} $text -> values]} {
    dict set arc $table index [numbers $values]
    continue
  }
  if {$table ne "" && [regexp {^values\("([^"]+)"\);$} $text -> values]} {
    dict set arc $table values [numbers $values]
    continue
  }
  if {$pin ne "" && [regexp {^capacitance\s*:\s*([-0-9.eE+]+)\s*;$} $text -> value]} {
    dict set wires $pin $value
    continue
  }
  if {[regexp {^(direction|clock|capacitance|area|is_macro_cell|bus_type|timing_sense)\s*:} $text]} {
    continue
  }
  lappend unread "$number: $text"
}
close $file
if {[llength $unread] > 0 || [dict size $arcs] == 0} {
  result model 0 "$::env(MODEL): [llength $unread] unread lines [lrange $unread 0 2], arcs on [dict size $arcs] pins"
  puts "check_model $level $corner: $checks checks, $failures failed, stopped before comparing"
  exit 1
}
result model 1 "$::env(MODEL): arcs on [dict size $arcs] pins"

# The clock whose source is a model pin
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

# Value of a model table at one load, linear between its two nearest points
proc at_load {index values load} {
  set last [expr {[llength $index] - 1}]
  set upper 1
  while {$upper < $last && [lindex $index $upper] < $load} {
    incr upper
  }
  set lower [expr {$upper - 1}]
  set x0 [lindex $index $lower]
  set x1 [lindex $index $upper]
  set y0 [lindex $values $lower]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Comparisons
# An input arc is the largest constraint of the port's paths into one clock edge: setup
# is the data delay plus the setup time less the capture clock's latency, and hold the
# latency plus the hold time less the data delay. An output arc is the latest arrival at
# the port for a launch at the clock's rising edge, at the port's own load.
set compared {setup 0 hold 0 output 0}
set worst {setup {0.0 ""} hold {0.0 ""} output {0.0 ""}}
set misses {setup {} hold {} output {}}
set unmatched {}
set clock_arcs 0
set transitions 0

proc compare {kind where model timed} {
  global compared worst misses
  dict incr compared $kind
  set difference [expr {$timed - $model}]
  if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $where]
  }
  if {abs($difference) > [tolerance $timed]} {
    dict lappend misses $kind [format "%s model %.2f timed %.2f" $where $model $timed]
  }
}

# Largest constraint of the port's paths into each clock edge, by check and edge
# The worst slack marks the largest constraint wherever a path is timed against its
# clock. A bound of set_max_delay (the resets) breaks that, so then every endpoint of
# the port is searched: the worst slack of core_rst_n at FF is a recovery check at
# -181.9 ps, and the largest constraint a head's core_rst_n pin at -26.6 ps.
proc input_constraints {port rise_fall delay {to {}} {count 1}} {
  set found {}
  set bounded 0
  set paths [find_timing_paths -${rise_fall}_from $port {*}$to -path_delay $delay \
               -group_path_count $count -endpoint_path_count 1]
  foreach path $paths {
    if {[$path is_unconstrained]} {
      continue
    }
    if {[$path is_path_delay]} {
      set bounded 1
    }
    set clock [$path target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
    set role [$path check_role]
    if {$role ni {setup hold recovery removal}} {
      dict set found "[get_name $clock] $role" [list 0.0 $role]
      continue
    }
    set points [get_property $path points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set latency [ps [$path target_clk_delay]]
    set margin [ps [$path margin]]
    if {$delay eq "max"} {
      set value [expr {$data + $margin - $latency}]
      set key "[get_name $clock] setup_$edge"
    } else {
      set value [expr {$latency + $margin - $data}]
      set key "[get_name $clock] hold_$edge"
    }
    if {![dict exists $found $key] || [lindex [dict get $found $key] 0] < $value} {
      dict set found $key [list $value $role]
    }
  }
  if {$bounded && $count == 1} {
    return [input_constraints $port $rise_fall $delay $to 100000]
  }
  return $found
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set model_arcs [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  if {[dict exists $clock_of $name]} {
    incr clock_arcs [llength $model_arcs]
    continue
  }

  if {$direction eq "input"} {
    set expected {}
    foreach arc $model_arcs {
      set type [dict get $arc type]
      if {![regexp {^(setup|hold)_(rising|falling)$} $type]} {
        lappend unmatched "$name [dict get $arc related] $type: not an input arc"
        continue
      }
      if {![dict exists $clock_of [dict get $arc related]]} {
        lappend unmatched "$name [dict get $arc related] $type: no clock on the related pin"
        continue
      }
      dict set expected "[dict get $clock_of [dict get $arc related]] $type" $arc
    }
    foreach rise_fall {rise fall} {
      set table [expr {$rise_fall eq "rise" ? "rise_constraint" : "fall_constraint"}]
      foreach {delay kind} {max setup min hold} {
        set found [input_constraints $port $rise_fall $delay]
        # The worst path of a clock group may end at the other edge, so each edge of the
        # model that was not found is asked for on its own.
        dict for {key arc} $expected {
          lassign $key clock type
          if {![string match ${kind}_* $type] || [dict exists $found $key]} {
            continue
          }
          set to [expr {$type eq "${kind}_rising" ? "-rise_to" : "-fall_to"}]
          set found [dict merge $found [input_constraints $port $rise_fall $delay [list $to [get_clocks $clock]]]]
        }
        dict for {key timed} $found {
          lassign $timed value role
          if {![dict exists $expected $key]} {
            lappend unmatched "$name $rise_fall $key ($role): timed, but not in the model"
            continue
          }
          set arc [dict get $expected $key]
          if {![dict exists $arc $table values]} {
            lappend unmatched "$name $rise_fall $key: no $table in the model"
            continue
          }
          compare $kind "$name $rise_fall $key" [lindex [dict get $arc $table values] 0] $value
        }
        dict for {key arc} $expected {
          lassign $key clock type
          if {[string match ${kind}_* $type] && ![dict exists $found $key] && [dict exists $arc $table values]} {
            lappend unmatched "$name $rise_fall $key: in the model, but no timed path"
          }
        }
      }
    }
    continue
  }

  # Outputs
  # The table's index is the whole net's capacitance, and the model gives the wire
  # inside as the pin's capacitance.
  set wire [expr {[dict exists $wires $name] ? [dict get $wires $name] : 0.0}]
  set load [expr {$wire + [sta::port_ext_pin_cap $port "max"] * 1e15}]
  set clocks {}
  foreach arc $model_arcs {
    set type [dict get $arc type]
    if {$type ne "rising_edge" || ![dict exists $clock_of [dict get $arc related]]} {
      lappend unmatched "$name [dict get $arc related] $type: not compared"
      continue
    }
    incr transitions
    set clock [dict get $clock_of [dict get $arc related]]
    lappend clocks $clock
    foreach {rise_fall table} {rise cell_rise fall cell_fall} {
      if {![dict exists $arc $table values]} {
        lappend unmatched "$name $clock $rise_fall: no $table in the model"
        continue
      }
      set paths [find_timing_paths -rise_from [get_clocks $clock] -${rise_fall}_to $port -path_delay max \
                   -group_path_count 1]
      if {[llength $paths] == 0 || [[lindex $paths 0] is_unconstrained]} {
        lappend unmatched "$name $clock $rise_fall: in the model, but no timed path"
        continue
      }
      set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
      set model [at_load [dict get $arc $table index] [dict get $arc $table values] $load]
      compare output "$name $rise_fall $clock" $model $arrival
    }
  }
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1] {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "" && [get_name $clock] ni $clocks} {
      lappend unmatched "$name from [get_name $clock]: timed, but not in the model"
    }
  }
}

# Results
foreach kind {setup hold output} {
  set count [dict get $compared $kind]
  lassign [dict get $worst $kind] difference where
  set missed [dict get $misses $kind]
  result $kind/$corner [expr {$count > 0 && [llength $missed] == 0}] \
    [format "%d arcs, worst difference %+.2f ps at %s, %d beyond 1%% or 2 ps %s" \
      $count $difference [expr {$where eq "" ? "none" : $where}] [llength $missed] [lrange $missed 0 2]]
}
result arcs/$corner [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] arcs found on one side only [lrange $unmatched 0 2]"
puts "NOTE not compared: $clock_arcs clock tree arcs on the clock pins, and the output transitions of $transitions arcs"

puts "check_model $level $corner: $checks checks, $failures failed"
exit [expr {$failures > 0 || $checks == 0}]
