# Hold buffers, SLVT share and utilization of one level's routed database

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
foreach name {LEVEL ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set hold_limits {mha_head 8.0 mha_top 10.0}
if {![dict exists $hold_limits $level]} {
  stop "LEVEL is $level, not mha_head or mha_top"
}
set hold_limit [dict get $hold_limits $level]
set start_utilization [dict get {mha_head 58 mha_top 52} $level]
set slvt_limit 35.0
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]

if {[info commands read_db] eq ""} {
  stop "run this script in openroad, which reads the database"
}
if {![file readable $::env(ODB)]} {
  stop "$::env(ODB) cannot be read"
}
if {[catch {read_db $::env(ODB)} message]} {
  stop "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$::env(ODB) holds no block named $level"
}
set dbu [$block getDbUnitsPerMicron]

# Routing state
# A database before routing gives only an estimate, and never a pass.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0 && !$estimate} {
  stop "$::env(ODB) has no routed signal net (ESTIMATE=1 reads it as an estimate)"
}

# Cells by kind
# Taps, fill, decaps and end caps are physical only and count in no share. Hold
# buffers are found by the names that the resizer's hold repair gives them (hold<N>).
set physical {}
set macros 0
set macro_area 0.0
set cells 0
set cell_area 0.0
set tap_area 0.0
set slvt 0
set hold_count 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    dict incr physical tap
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match DECAP* $master_name]} {
    dict incr physical decap
    continue
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $master_name]} {
    dict incr physical fill
    continue
  }
  if {[string match ENDCAP* $type] || [string match *ENDCAP* $master_name]} {
    dict incr physical endcap
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $master_name]} {
    incr slvt
  }
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master_name
  }
}
if {$cells == 0} {
  stop "$::env(ODB) holds no standard cell"
}
puts [format "cells: %d standard cells (%.1f um2), %d macros (%.1f um2), physical only %s" \
  $cells $cell_area $macros $macro_area $physical]

# Hold buffers
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set used {}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  lappend used "$name $count"
}
result hold_buffers [expr {$hold_share < $hold_limit}] \
  [format "%d instances named hold<N>, %.1f of %.1f um2 of standard cells, %.2f%% (under %.0f%%), masters: %s" \
    $hold_count $hold_area $cell_area $hold_share $hold_limit [join [lrange $used 0 3] ", "]]

# SLVT
set slvt_share [expr {100.0 * $slvt / $cells}]
result slvt [expr {$slvt_share <= $slvt_limit}] \
  [format "%d of %d standard cells with an _SL master, %.1f%% (at most %.0f%%)" $slvt $cells $slvt_share $slvt_limit]

# Utilization
# Taps and macros count, fill and decaps do not. No target bounds the final figure, so it
# fails only when it cannot be a real one.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {$core_area > 0 ? 100.0 * $used_area / $core_area : 0.0}]
result utilization [expr {$core_area > 0 && $utilization > 0 && $utilization <= 100.0}] \
  [format "%.1f of %.1f um2 of core, %.1f%% (started at %d%%)" $used_area $core_area $utilization $start_utilization]

puts "check_cells: $checks checks, $failures failed on $::env(ODB)"
if {$routed == 0} {
  puts "FAIL estimate: $::env(ODB) is not routed, so these figures are an estimate and no sign-off result"
  exit 1
}
exit [expr {$failures > 0}]
