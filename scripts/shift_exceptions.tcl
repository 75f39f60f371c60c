# Structural proof of the shift mode's hold exceptions, on a level's netlist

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

# Inputs
foreach name {LEVEL NETLIST FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
if {$level ni {mha_top mha_head}} {
  stop "LEVEL is $level, not mha_top or mha_head"
}
set sdc_files [list constraints/${level}_shift.sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files {*}$::env(EXTRA_SDC)
}
set inputs [list $::env(NETLIST) {*}$sdc_files]
if {$level eq "mha_top"} {
  if {![info exists ::env(HEAD_LIB)] || $::env(HEAD_LIB) eq ""} {
    stop "HEAD_LIB is not set"
  }
  lappend inputs $::env(HEAD_LIB)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "$path cannot be read"
  }
}

# Libraries and netlist
# Only the structure and the case analysis matter, so one corner serves.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                               SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_$date$suffix
  }
}
if {$level eq "mha_top"} {
  lappend libraries {*}[lsort [glob -nocomplain $library_dir/fake*.lib]] $::env(HEAD_LIB)
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "$library cannot be read"
  }
  read_liberty $library
}
if {[catch {read_verilog $::env(NETLIST); link_design $level} message]} {
  stop "linking $level from $::env(NETLIST): $message"
}

# Exceptions as the constraints give them
# Each path exception is recorded with its objects, then passed on to the timer.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ::proof_$command
  proc ::$command {args} [format {
    lappend ::exceptions [list %1$s [info script] $args]
    uplevel 1 [linsert $args 0 ::proof_%1$s]
  } $command]
}
foreach path $sdc_files {
  if {[catch {source $path} message]} {
    stop "$path: $message ([string range $::errorInfo 0 600])"
  }
}

# Ports and pins
proc name {object} {
  return [get_full_name $object]
}

proc cell_name {instance} {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  return [$cell name]
}

proc is_standard_cell {instance} {
  set cell [$instance liberty_cell]
  return [expr {$cell ne "NULL" && [string match asap7sc7p5t* [[$cell liberty_library] name]]}]
}

proc is_scan_flop {instance} {
  return [expr {[$instance find_pin SI] ne "NULL" && [$instance find_pin SE] ne "NULL"}]
}

proc outputs_of {instance} {
  set pins {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "output"} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc loads_of {driver} {
  set net [$driver net]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin ne $driver && [sta::pin_direction $pin] eq "input"} {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[sta::port_direction $port] eq "output"} {
      lappend loads [sta::get_port_pin $port]
    }
  }
  return $loads
}

proc driver_of {pin} {
  set net [expr {[$pin is_top_level_port] ? [get_nets -quiet [get_full_name $pin]] : [$pin net]}]
  if {$net in {"" NULL}} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[sta::pin_direction $other] eq "output"} {
      return $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[sta::port_direction $port] eq "input"} {
      return [sta::get_port_pin $port]
    }
  }
  return ""
}

set registers {}
foreach instance [all_registers -cells] {
  dict set registers [name $instance] 1
}

# What a synchronizer's first stage reaches
# The walk goes through combinational cells and through flops that are no scan flops
# (the second stage). It may end at the D pin of a scan flop or the enable of a clock
# gate, both held off while SE is 1, or at a link output, whose receiver shifts too.
# Anything else is a fault: an SI, SE or clock pin, an asynchronous set or reset, a
# macro, another port, or an SE pin that shift does not hold at 1.
proc first_stage_faults {instance} {
  set faults {}
  set reached {flops 0 gates 0 outputs 0}
  set queue [outputs_of $instance]
  set seen [dict create [name $instance] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    foreach load [loads_of $driver] {
      set label [name $load]
      if {[$load is_top_level_port]} {
        if {[is_link_output [get_ports $label]]} {
          dict incr reached outputs
        } else {
          lappend faults "port $label"
        }
        continue
      }
      set owner [$load instance]
      if {![is_standard_cell $owner]} {
        lappend faults "macro pin $label"
        continue
      }
      set port [get_property $load lib_pin_name]
      set gate [string match ICG* [cell_name $owner]]
      if {$gate || [dict exists $::registers [name $owner]]} {
        if {($gate && $port eq "ENA") || ([is_scan_flop $owner] && $port eq "D")} {
          set value [sta::pin_sim_logic_value [$owner find_pin SE]]
          if {$value eq "1"} {
            dict incr reached [expr {$gate ? "gates" : "flops"}]
          } else {
            lappend faults "$label with SE at $value"
          }
        } elseif {!$gate && ![is_scan_flop $owner] && $port eq "D"} {
          if {![dict exists $seen [name $owner]]} {
            dict set seen [name $owner] 1
            lappend queue {*}[outputs_of $owner]
          }
        } else {
          lappend faults "$port of [expr {$gate ? "clock gate" : "register"}] $label"
        }
        continue
      }
      if {![dict exists $seen [name $owner]]} {
        dict set seen [name $owner] 1
        lappend queue {*}[outputs_of $owner]
      }
    }
  }
  if {[dict get $reached flops] == 0 && [llength $faults] == 0} {
    lappend faults "no scan flop D pin"
  }
  return [list $reached $faults]
}

# Link outputs and their drivers
proc is_link_output {port} {
  global level
  set patterns [expr {$level eq "mha_top" ? {h[0-3]_s2m_* h[0-3]_m2s_*} : {s2m_* m2s_*}}]
  foreach pattern $patterns {
    if {[string match $pattern [name $port]] && [sta::port_direction $port] eq "output"} {
      return 1
    }
  }
  return 0
}

# An excepted link output must come from the link: at the top from a head's link pin,
# in the head from a register, through buffers and inverters only.
proc link_output_fault {port} {
  global level
  if {![is_link_output $port]} {
    return "not a link output"
  }
  set driver [driver_of [sta::get_port_pin $port]]
  for {set depth 0} {$depth < 16 && $driver ne ""} {incr depth} {
    if {[$driver is_top_level_port]} {
      return "driven by input port [name $driver]"
    }
    set owner [$driver instance]
    set cell [$owner liberty_cell]
    if {$cell eq "NULL"} {
      return "driven by [name $driver] without a Liberty view"
    }
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set driver [driver_of [$owner find_pin A]]
      continue
    }
    set pin_name [get_property $driver lib_pin_name]
    if {$level eq "mha_top"} {
      if {[$cell name] eq "mha_head" && [regexp {^(s2m_|m2s_)} $pin_name]} {
        return ""
      }
      return "driven by [name $driver]"
    }
    if {[dict exists $::registers [name $owner]]} {
      return ""
    }
    return "driven by [name $driver]"
  }
  return "no driver found"
}

# Each exception
# Only false paths to pins and ports are proved here, hold-only at pins, and setup too
# at link outputs, which nothing captures. Any other exception of the shift constraints
# fails, since nothing here shows that it is true.
set excepted 0
foreach entry $exceptions {
  lassign $entry command file arguments
  set label "$command at [file tail $file]"
  if {$command ne "set_false_path"} {
    result exception 0 "$label is not a false path, and no proof covers it"
    continue
  }
  set hold_only [expr {"-hold" in $arguments && "-setup" ni $arguments}]
  set targets {}
  set through 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-to -rise_to -fall_to}} {
      lappend targets {*}[lindex $arguments [incr index]]
    } elseif {$word in {-from -rise_from -fall_from -comment}} {
      incr index
    } elseif {$word in {-through -rise_through -fall_through}} {
      set through 1
      incr index
    }
  }
  set pins [lmap target $targets { expr {[sta::object_type $target] eq "Port" ? [continue] : $target} }]
  if {"-setup" in $arguments || (!$hold_only && [llength $pins] > 0) || $through || [llength $targets] == 0} {
    set written [lmap word $arguments {
      if {[regexp {^_[0-9a-f]+_p_} $word]} { join [lmap object $word { get_full_name $object }] " " } else { set word }
    }]
    result exception 0 "$label: a false path with -to and no -through, hold-only at pins, is proved here, not $written"
    continue
  }
  foreach target $targets {
    incr excepted
    set type [sta::object_type $target]
    if {$type eq "Port"} {
      set fault [link_output_fault $target]
      result "link_output [name $target]" [expr {$fault eq ""}] \
        [expr {$fault eq "" ? "a functional link output, whose receiver shifts with the block" : $fault}]
      continue
    }
    if {$type ne "Pin"} {
      result "target [get_name $target]" 0 "$label ends at a $type, not at a pin or port"
      continue
    }
    set label [name $target]
    set owner [$target instance]
    if {![dict exists $registers [name $owner]] || [get_property $target lib_pin_name] ne "D"} {
      result "target $label" 0 "not the D pin of a register"
      continue
    }
    if {[is_scan_flop $owner]} {
      set enable [$owner find_pin SE]
      set value [sta::pin_sim_logic_value $enable]
      result "held_off $label" [expr {$value eq "1"}] \
        "D of a scan flop whose SE is $value in shift, so it [expr {$value eq "1" ? "takes SI" : "may capture D"}]"
      continue
    }
    lassign [first_stage_faults $owner] reached faults
    set detail [format "no scan flop, reaches only D pins of %d scan flops, %d clock gate enables and %d link outputs" \
                  {*}[dict values $reached]]
    result "first_stage $label" [expr {[llength $faults] == 0}] \
      [expr {[llength $faults] == 0 ? $detail : "[llength $faults] faults: [lrange $faults 0 4]"}]
  }
}

# Head link pins at the top
# The head's own proof lets a first stage reach its link outputs, because the receivers
# shift too. At the top that holds only if each head link pin drives, through buffers and
# inverters, nothing but the top's link outputs.
if {$level eq "mha_top"} {
  foreach instance [get_cells -quiet *] {
    if {[cell_name $instance] ne "mha_head"} {
      continue
    }
    set pins 0
    set ports 0
    set faults {}
    foreach driver [outputs_of $instance] {
      if {![regexp {^(s2m_|m2s_)} [get_property $driver lib_pin_name]]} {
        continue
      }
      incr pins
      set queue [list $driver]
      while {[llength $queue] > 0} {
        set queue [lassign $queue pin]
        foreach load [loads_of $pin] {
          if {[$load is_top_level_port]} {
            if {[is_link_output [get_ports [name $load]]]} {
              incr ports
            } else {
              lappend faults "port [name $load]"
            }
            continue
          }
          set cell [[$load instance] liberty_cell]
          if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            lappend queue {*}[outputs_of [$load instance]]
          } else {
            lappend faults [name $load]
          }
        }
      }
    }
    result "head_links [name $instance]" [expr {$pins > 0 && [llength $faults] == 0}] \
      [expr {[llength $faults] == 0 ? "$pins link pins reach only $ports link outputs" : "[llength $faults] loads other than link outputs: [lrange $faults 0 4]"}]
  }
}

result exceptions [expr {$excepted > 0}] "[llength $exceptions] path exceptions, $excepted ports and pins"

puts "shift_exceptions $level: $checks checks, $failures failed"
exit [expr {$failures > 0 || $checks == 0}]
