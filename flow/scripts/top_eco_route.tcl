# Timing repair on the routed top, second part: detailed routing and swaps
# Run through the flow's 'make run' in the round's variant, after top_eco.tcl. It reads
# TOP_ECO_ROUTE_DB (the first part's 6_0_eco_grt.odb, or the database that an earlier
# attempt of this part left), routes the unwired nets in detail on their guides, repairs
# setup once more on its own extraction of the routed nets by threshold voltage swaps,
# counts the pins over the slew and capacitance limits there, and writes 6_1_fill.odb of
# its variant.
#
# An ECO's detailed route on a routed block can stop with DRT-1231 (a pin without an
# access point) on a net that was not touched. The nets on the cell that the log names
# then lose their wires, the database goes to TOP_ECO_RETRY_DB and this part stops with
# FLW 995; the make rule runs it again on that database, in a new session, up to four
# times in all. On the top of a618ddf (run record 30) a second detailed_route in the
# session that had stopped on DRT-1231 got past pin access and then left 2,027
# violations that its last 60 passes did not touch, each in under a second; routing every
# signal net again in that session ended with 5,570.
#
# On the round of f873302 on the rebuilt top (run record 32) the route stopped with
# DRT-1231 as the router's third pass began, on pins of unchanged flops whose nets had all
# kept their wires, one more pin in each new attempt (three attempts, the same pin again
# for the same database). Neither a pin_access call before the route, nor a first call
# that ends after two passes (a second call then kept the first one's pass limit and ended
# with 2,092 violations), nor, in a scratch session, every older net's wires marked FIXED
# changed that; why the router finds no access point there was not traced. The round
# does not get past its detailed route on that top.

set script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(TOP_ECO_ROUTE_DB)
set block [ord::get_db_block]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built 1
read_sdc constraints/mha_top_func.sdc
set_propagated_clock [all_clocks]

# Every net that is to be routed has its guides: the first part's global route wrote them.
proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}
set unguided 0
set unwired [unwired_nets]
foreach net $unwired {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 995 "$unguided of [llength $unwired] unwired nets have no guides in $::env(TOP_ECO_ROUTE_DB)"
}
utl::info FLW 972 "[llength $unwired] unwired nets to route"

# The router ends after its last pass with violations left, without an error, and the
# round then went on as if routed: a route whose report lists a violation stops the
# round here (FLW 999).
proc check_route {report} {
  if {![file exists $report]} {
    utl::error FLW 999 "the router wrote no report of its violations ($report)"
  }
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations > 0} {
    utl::error FLW 999 "$violations routing violations left, listed in $report"
  }
  utl::info FLW 999 "no routing violations left ($report)"
}
proc eco_route {report} {
  if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
    check_route $report
    return
  }
  set block [ord::get_db_block]
  # The error names only its code, and the log names the pin.
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set lines [split [read $log] "\n"]
  close $log
  set name ""
  foreach line [lreverse $lines] {
    if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> name]} {
      break
    }
  }
  if {$name eq ""} {
    utl::error FLW 994 "detailed routing stopped: $message"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 994 "detailed routing stopped on $name, which is no cell: $message"
  }
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  orfs_write_db $::env(TOP_ECO_RETRY_DB)
  utl::error FLW 995 "detailed routing stopped on a pin of $name without an access point; its $nets nets lost their wires in $::env(TOP_ECO_RETRY_DB), to be routed in a new session"
}
eco_route $::env(REPORTS_DIR)/eco_route_drc.rpt
source $script_dir/top_m7_check.tcl

# Setup on the routed nets
# The repairs of the first part judged new and changed nets by estimates. The routed
# database is extracted here with the flow's own rules, and setup is repaired once more by
# threshold voltage swaps alone, which change no footprint and no pin shape. The router's
# incremental mode must be open while cells are swapped (the resizer crashed in
# GlobalRouter::addDirtyNet without it), and closing it strips the wires of the nets on
# swapped cells, so those are routed again on the same pins. A swap changes no wire, so
# after each pass the extraction is read again, which times the swapped cells' nets on
# their routed wires, and the pass repeats while setup is short of TOP_ECO_SETUP_MARGIN
# and gains.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
proc read_eco_spef {} {
  read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef
}
read_eco_spef
utl::info FLW 977 "setup and hold on the routed, extracted nets before the swaps:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# Slew and capacitance on the routed nets, counted only: the round repairs neither again.
proc report_electrical {when} {
  utl::info FLW 993 [format "%s: %d pins over the slew limit, %d over the capacitance limit" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_electrical "routed, extracted nets before the swaps"
# The router's settings of the global-route stage, without its clock split: the routed
# tree stays as it is.
set ::env(CLOCK_SPLIT_SPAN) 0
source $script_dir/top_grt_pre.tcl
global_route -start_incremental
set worst [sta::worst_slack_cmd max]
set margin [expr {$::env(TOP_ECO_SETUP_MARGIN) * 1e-12}]
for {set pass 1} {$pass <= 4 && $worst < $margin} {incr pass} {
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp -verbose
  read_eco_spef
  utl::info FLW 979 "swap pass $pass, setup and hold on the extraction read again:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set before $worst
  set worst [sta::worst_slack_cmd max]
  if {$worst <= $before} {
    break
  }
}
report_electrical "after the swaps"
global_route -end_incremental
set unwired [llength [unwired_nets]]
utl::info FLW 978 "$unwired nets on swapped cells to route again"
if {$unwired > 0} {
  eco_route $::env(REPORTS_DIR)/eco_swap_route_drc.rpt
  source $script_dir/top_m7_check.tcl
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(TOP_ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
