# Routed head against its clock tree, hold-buffer and SLVT targets
# openroad -exit -no_init scripts/check_head_tree.tcl, with ODB (routed database), SPEF
# and SDC (the functional constraints) in the environment. Slow corner. Prints one line
# a check and exits 1 on any failure, and on a missing input.

set failures 0
set checks 0

proc result {name ok detail} {
  global failures checks
  incr checks
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $name: $detail"
  if {!$ok} {
    incr failures
  }
}

foreach name {ODB SPEF SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL  inputs: $name is not set or cannot be read"
    exit 1
  }
}

# Design at the slow corner
set platform /opt/orfs/flow/platforms/asap7
read_db $::env(ODB)
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib] 0]
}
# The top drives our clock pins from its own tree, so the insertion is taken from the
# pins with the inputs undriven, as in the timing views.
set ::clock_tree_built 1
set ::head_views 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Insertion and skew
# Each register's latency is the midpoint of its early and late arrival of the active
# edge, derates included, as the sign-off takes it for port budgets.
set limits {core_clk {250 80} head_clk {400 80}}
set latencies [::clock_arrival::latencies]
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  if {![dict exists $latencies $clock]} {
    result "tree/$clock" 0 "no register is clocked by $clock"
    continue
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner seconds} $corners {
      lappend times [expr {$seconds * 1e12}]
    }
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  result "insertion/$clock" [expr {$latest <= $insertion_limit}] \
    [format "%d registers, latest %.0f ps, mean %.0f ps (at most %d)" [llength $times] $latest $mean $insertion_limit]
  result "skew/$clock" [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.0f ps from %.0f to %.0f ps (at most %d)" [expr {$latest - $earliest}] $earliest $latest $skew_limit]
}

# Hold buffers and SLVT
# repair_timing names its hold buffers hold<N>. Fill, decap and taps are no logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cells == 0} {
  result cells 0 "no standard cells"
} else {
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  result hold_buffers [expr {$hold_share < 8.0}] \
    [format "%d buffers, %.1f of %.1f um2, %.2f%% (under 8%%)" $hold_count $hold_area $cell_area $hold_share]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  result slvt [expr {$slvt_share <= 35.0}] [format "%d of %d cells, %.1f%% (at most 35%%)" $slvt $cells $slvt_share]
}

puts "check_head_tree: $checks checks, $failures failed"
exit [expr {$failures > 0 || $checks == 0}]
