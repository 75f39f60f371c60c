# After the clock tree of mha_top

set block [ord::get_db_block]

# Leaf nets of a clock tree
# Returns {net x y} for every net below root_net, through the tree's buffers, that
# reaches a register clock pin, with the location of its driver.
proc register_leaves {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver ""
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                set is_leaf 1
            }
        }
        if {$is_leaf && $driver ne ""} {
            lassign [$driver getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    return $leaves
}

# SRAM clock pins on the register tree
foreach entry $::top_sram_clocks {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best $root
    set best_distance inf
    foreach leaf [register_leaves $root] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    utl::info FLW 922 [format "%s/%s on %s, %.1f um from its driver" $inst_name $pin_name \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets from the built tree
# The flow's SDC is read again now, because at_mean_arrival gives each port a reference
# register only once the tree exists.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gated branches, the heads and cfg_clk against the top's free tree
# The heads' pins go back on the tree first, so that the gates are balanced on the
# tree's final loads.
source [file join [file dirname [info script]] top_head_balance.tcl]
source [file join [file dirname [info script]] top_gate_balance.tcl]
source [file join [file dirname [info script]] top_cfg_balance.tcl]

# A head's clock pin counts with the insertion inside the head that its timing view gives.
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_worst_slack -max
report_worst_slack -min

# Functional hold at both corners
# Case analysis on scan_en does not switch the scan links' SI checks off, so they are
# disabled for this pass and get HOLD_SLACK_MARGIN in the repair below. A link between
# neighbours needs little delay, and the functional margin would pad every one of them.
set scan_flops [get_lib_cells */SDF*]
set_disable_timing -from CLK -to SI $scan_flops
repair_timing -hold -hold_margin $::env(FUNCTIONAL_HOLD_MARGIN) -verbose
unset_disable_timing -from CLK -to SI $scan_flops

# Setup, and hold of the scan links
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -setup -include_internal_latency -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
