# Known-risk analyses of a signed mha_top, one corner a session

proc stop {detail} {
  puts "FAIL analyses: $detail"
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
foreach name {CORNER FLOW_HOME ODB SPEF SDC HEAD_LIB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set corners {slow SS fast FF}
if {![dict exists $corners $corner]} {
  stop "CORNER is $corner, not slow or fast"
}
foreach name {ODB SPEF SDC HEAD_LIB} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    stop "$::env($name) ($name) cannot be read or is empty"
  }
}
if {[info commands read_db] eq ""} {
  stop "run this script in openroad, which reads the database"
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
foreach vt {R L SL} {
  foreach {group date suffix} $groups {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}VT_${flavor}_nldm_$date$suffix
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries $library_dir/$macro.lib
}
lappend libraries $::env(HEAD_LIB)
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} {
    stop "$library cannot be read"
  }
  read_liberty $library
}

# Layout, parasitics and the constraints as the sign-off read them
# The sign-off writes its constraints in ns and fF, whatever the libraries use.
if {[catch {read_db $::env(ODB)} message]} {
  stop "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "mha_top"} {
  stop "$::env(ODB) holds no block named mha_top"
}
set faults [complaints [quietly {read_spef $::env(SPEF)}]]
if {[llength $faults] > 0} {
  stop "$::env(SPEF): [llength $faults] messages, [lrange $faults 0 2]"
}
# Every driver that loads a net must have parasitics, so a SPEF that lacks nets stops the
# run here. Drivers of nets without a load, such as the tree builder's dummy loads, change
# no delay and are passed.
set text [quietly {report_parasitic_annotation -report_unannotated}]
set counts {}
set kind ""
set missing {}
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {$kind eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "report_parasitic_annotation names $name, which is no pin"
    }
    set loads 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
    if {$loads > 0} {
      lappend missing $name
    }
  }
}
if {[dict size $counts] != 2} {
  stop "report_parasitic_annotation was not read: [lrange [split $text "\n"] 0 3]"
}
if {[llength $missing] > 0 || [dict get $counts {partially unannotated}] > 0} {
  stop "$::env(SPEF) leaves [llength $missing] loaded drivers without parasitics\
    ([lrange $missing 0 2]) and [dict get $counts {partially unannotated}] partly annotated"
}

set_cmd_units -time ns -capacitance fF
set faults [complaints [quietly {read_sdc $::env(SDC)}]]
if {[llength $faults] > 0} {
  stop "$::env(SDC): [llength $faults] messages, [lrange $faults 0 2]"
}
set_cmd_units -time ps -capacitance fF
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
set period [get_property [get_clocks -quiet core_clk] period]
if {$period eq "" || abs($period - 1250.0) > 0.01} {
  stop "core_clk has a period of '$period' ps after $::env(SDC), not 1250"
}

set report [open $::env(OUT).tmp w]
puts $report "report analyses corner $corner"
foreach name {ODB SPEF SDC HEAD_LIB} {
  puts $report "input $name [file normalize $::env($name)]"
}
# Worst paths of the whole session, to hold against the sign-off's own figures
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "session %s %.2f %s %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Clock arrival of a pin: the midpoint of its early and late rise, as the tree check takes it
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq "core_clk"} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [ps [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# One line of counts and arrivals for a group of clock pins; a group without a clocked pin stops the run.
proc arrivals {label pins} {
  global report
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    stop "no core_clk arrival at the [llength $pins] clock pins of $label"
  }
  puts $report [format "clock %s %d %.2f %.2f" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Hold buffers are the resizer's hold<N> instances, as scripts/check_cells.tcl counts them.
proc hold_buffers {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [regexp {(^|/)hold\d+$} [get_full_name [$pin instance]]]} {
      lappend names [get_full_name [$pin instance]]
    }
  }
  return $names
}

# The worst path of a search, as one line: slack, launch and capture arrival, ends, hold buffers
proc worst {label delay args} {
  global report
  set found [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $found] == 0} {
    stop "no timed path for $label"
  }
  set path [lindex $found 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch ""
  if {![$start is_top_level_port]} {
    # A regfile launches its read data from rclk.
    set pins [clock_pins [$start instance]]
    if {[llength $pins] > 1} {
      set pins [lmap pin $pins {expr {[get_name $pin] in {rclk clk} ? $pin : [continue]}}]
    }
    set launch [arrival [lindex $pins 0]]
  }
  set capture ""
  set target [$path target_clk_path]
  if {$target ne "NULL" && ![[$target pin] is_top_level_port]} {
    set capture [arrival [$target pin]]
  }
  puts $report [format "path %s %s %.2f %s %s %s %s %d" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [time_or_none $launch] [time_or_none $capture] \
    [get_full_name $start] [get_full_name $end] [llength [hold_buffers $path]]]
}

proc time_or_none {time} {
  return [expr {$time eq "" ? "none" : [format %.2f $time]}]
}

proc macro_pins {cells patterns} {
  set pins {}
  foreach cell $cells {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [get_full_name $cell]/$pattern]
    }
  }
  if {[llength $pins] == 0} {
    stop "no pin $patterns on [llength $cells] macros"
  }
  return $pins
}

proc macros {prefix reference count} {
  set cells {}
  foreach cell [get_cells -quiet -filter "ref_name == $reference" *] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != $count} {
    stop "[llength $cells] cells $prefix* of $reference, not $count"
  }
  return $cells
}

set sequential {}
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] 1
}

proc registers {pins} {
  global sequential
  set cells {}
  foreach pin $pins {
    set cell [$pin instance]
    set name [get_full_name $cell]
    if {[dict exists $sequential $name]} {
      dict set cells $name $cell
    }
  }
  return [dict values $cells]
}

# Read-compare-write loops
# Each loop is timed in three steps: the macros' read data through the compare into the
# P3 registers, the P3 registers into the write port, and the P1 registers into the read
# address. The registers around the macros are those that the read data reach and those
# that drive the two ports.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set loops {
  hazard u_pipe.g_hazard fakeregfile_64x64
  sharer u_pipe.g_sharer fakeregfile_128x64
}
foreach {loop pattern reference} $loops {
  set cells [macros $pattern $reference 4]
  set read_pins [macro_pins $cells rdata_out*]
  set write_pins [macro_pins $cells {wdata_in* waddr_in* wen_in}]
  set address_pins [macro_pins $cells {raddr_in* ren_in}]
  worst "$loop read" $delay -from $read_pins
  worst "$loop write" $delay -to $write_pins
  worst "$loop address" $delay -to $address_pins

  arrivals "$loop macros" [clock_pins $cells]
  arrivals "$loop read_registers" [clock_pins [registers [get_fanout -from $read_pins -endpoints_only -flat]]]
  arrivals "$loop write_registers" [clock_pins [registers [get_fanin -to $write_pins -startpoints_only -flat]]]
  arrivals "$loop address_registers" [clock_pins [registers [get_fanin -to $address_pins -startpoints_only -flat]]]
}

# Read data of every macro, at the fast corner
# The worst hold path out of each macro, and the hold buffers on its worst path into
# each register that the read data reach.
if {$corner eq "fast"} {
  set every [get_cells -quiet -filter "ref_name =~ fake*" *]
  if {[llength $every] != 14} {
    stop "[llength $every] SRAM macros, not 14"
  }
  foreach cell $every {
    set name [get_full_name $cell]
    set read_pins [macro_pins [list $cell] {rdata_out* rd_out*}]
    worst "macro $name" $delay -from $read_pins
    set paths [find_timing_paths -path_delay $delay -from $read_pins -group_path_count 100000 -endpoint_path_count 1]
    set buffers {}
    set buffered 0
    set slacks {}
    foreach path $paths {
      set names [hold_buffers $path]
      if {[llength $names] > 0} {
        incr buffered
      }
      foreach buffer $names {
        dict set buffers $buffer 1
      }
      lappend slacks [get_property $path slack]
    }
    if {[llength $paths] == 0} {
      stop "no timed path out of $name"
    }
    puts $report [format "spread %s %d %d %d %.2f %.2f" $name [llength $paths] $buffered [dict size $buffers] \
      [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
  }
  puts $report "end"
  close $report
  file rename -force $::env(OUT).tmp $::env(OUT)
  puts "analyses $corner: report $::env(OUT)"
  exit 0
}

# Buffer reads to the north ports
# Each bank's read data run to its MC port's request registers, which drive the
# mcN_req_data pins on the north edge.
proc net_of {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  return [sta::sta_to_db_net $net]
}

foreach bank {0 1} {
  set cells [macros "u_write_buffer.g_bank\[$bank\]." fakeram7_64x256 2]
  set read_pins [macro_pins $cells rd_out*]
  set ports [get_ports -quiet mc${bank}_req_data*]
  if {[llength $ports] != 512} {
    stop "[llength $ports] ports mc${bank}_req_data, not 512"
  }
  set request [registers [get_fanin -to $ports -startpoints_only -flat]]
  if {[llength $request] == 0} {
    stop "no register drives mc${bank}_req_data"
  }
  worst "bank$bank to_register" max -from $read_pins -to $request
  worst "bank$bank to_port" max -from $request -to $ports
  worst "bank$bank any" max -from $read_pins

  # Nets of both steps: every pin between the macro and the request registers, and
  # between those registers and the pins
  set request_inputs {}
  foreach cell $request {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend request_inputs $pin
      }
    }
  }
  set ahead {}
  foreach pin [get_fanout -from $read_pins -flat] {
    dict set ahead [get_full_name $pin] 1
  }
  set nets {}
  foreach pin [get_fanin -to $request_inputs -flat] {
    if {[dict exists $ahead [get_full_name $pin]]} {
      set net [net_of $pin]
      if {$net ne "" && $net ne "NULL"} {
        dict set nets [$net getName] [list read $net]
      }
    }
  }
  # The search back from the pins goes on through each register's clock pin, so the
  # clock nets behind the request registers are left out.
  foreach pin [get_fanin -to $ports -flat] {
    if {[get_property $pin direction] eq "output" || [$pin is_top_level_port] || [get_property $pin is_clock]} {
      continue
    }
    set net [net_of $pin]
    if {$net ne "" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] [list port $net]
    }
  }
  foreach port $ports {
    set net [$block findNet [get_full_name $port]]
    if {$net ne "NULL"} {
      dict set nets [$net getName] [list port $net]
    }
  }
  if {[dict size $nets] < 1024} {
    stop "only [dict size $nets] nets found on the reads of bank $bank"
  }
  dict set bus_nets $bank $nets
}

# Routed wires
# Lengths by layer from each net's routed wire, and the M7 track that each M7 segment
# sits on. Track positions are counted in database units from the die origin.
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
if {$m7 eq "NULL"} {
  stop "no layer M7 in the technology"
}
set m7_pitch [$m7 getPitch]
set m7_half [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved_offset [expr {round(0.016 * $dbu)}]
set reserved_pitch [expr {round(0.192 * $dbu)}]
if {$reserved_pitch != 3 * $m7_pitch} {
  stop "M7 pitch [$m7 getPitch] is not a third of the reserved pitch $reserved_pitch"
}
set reserved_count [expr {([$die xMax] - [$die xMin] - $reserved_offset) / $reserved_pitch + 1}]

set free_tracks 0
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] ne "M7"} {
    continue
  }
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lassign [$grid getGridPatternX $index] origin count step
    if {($origin - $reserved_offset) % $reserved_pitch == 0 && $step % $reserved_pitch == 0} {
      stop "the M7 track grid holds the reserved tracks (origin $origin, step $step)"
    }
    incr free_tracks $count
  }
}
if {$free_tracks == 0} {
  stop "no M7 track grid in $::env(ODB)"
}
puts $report "tracks $reserved_count $free_tracks"

set shapes [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# Layer lengths in um, and the M7 tracks used, of one routed net
proc routed {net} {
  global shapes wire_path path_shape dbu
  set lengths {}
  set tracks {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $tracks]
  }
  $shapes begin $wire
  while {[$shapes getNextPath $wire_path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set width [$shape getDX]
      set height [$shape getDY]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) \
        + double(max($width, $height)) / $dbu}]
      if {$layer eq "M7" && $height >= $width} {
        dict set tracks [expr {([$shape xMin] + [$shape xMax]) / 2}] 1
      }
    }
  }
  return [list $lengths [dict keys $tracks]]
}

set bus_tracks {}
dict for {bank nets} $bus_nets {
  dict for {name entry} $nets {
    lassign $entry step net
    lassign [routed $net] lengths tracks
    if {[dict size $lengths] == 0} {
      stop "net $name of bank $bank has no routed wire"
    }
    set words {}
    dict for {layer length} $lengths {
      lappend words $layer [format %.3f $length]
    }
    puts $report "net $bank $step [string map {\\ {}} $name] $words"
    foreach track $tracks {
      dict set bus_tracks $track 1
    }
  }
}

# Reserved M7 tracks
# Every M7 shape in the layout, signal, clock and supply wires, vias that land on M7 and
# the pins, against the footprint of a minimum-width wire on each reserved track.
proc covers {xmin xmax} {
  global reserved_offset reserved_pitch m7_half
  set low [expr {$xmin - $m7_half - $reserved_offset + 1}]
  set index [expr {$low <= 0 ? 0 : ($low + $reserved_pitch - 1) / $reserved_pitch}]
  return [expr {$reserved_offset + $index * $reserved_pitch < $xmax + $m7_half}]
}

proc on_m7 {via} {
  return [expr {[[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7"}]
}

set m7_shapes 0
set blocked {}
set all_tracks {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes getNextPath $wire_path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL"} {
            stop "a via of [$net getName] names no via definition"
          }
          if {![on_m7 $via]} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ne "M7"} {
          continue
        } elseif {[$shape getDY] >= [$shape getDX] && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set all_tracks [expr {([$shape xMin] + [$shape xMax]) / 2}] 1
        }
        incr m7_shapes
        if {[covers [$shape xMin] [$shape xMax]]} {
          lappend blocked "[$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$via eq "NULL" || ![on_m7 $via]} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      incr m7_shapes
      if {[covers [$box xMin] [$box xMax]]} {
        lappend blocked "[$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      incr m7_shapes
      if {[covers [$box xMin] [$box xMax]]} {
        lappend blocked "pin [$port getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
if {$m7_shapes == 0} {
  stop "no M7 shape in $::env(ODB)"
}
puts $report [format "m7 shapes %d blocked %d bus_tracks %d signal_tracks %d" $m7_shapes [llength $blocked] \
  [dict size $bus_tracks] [dict size $all_tracks]]
foreach entry [lrange $blocked 0 9] {
  puts $report "blocked $entry"
}

puts $report "end"
close $report
file rename -force $::env(OUT).tmp $::env(OUT)
puts "analyses $corner: report $::env(OUT)"
