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
# Each SRAM's clock pins hang on the net above the leaf nearest to them, through one
# CLOCK_ROOT_CELL of their own beside that leaf's buffer, so that they arrive with the
# leaf's registers. An SRAM clock pin loads 25 fF: hung on the leaf itself, as on the
# first trees, six of them on one leaf took it to 164.6 fF at global route and its
# registers 60 ps past the top's mean.
set leaves_of {}
set srams {}
foreach entry $::top_sram_clocks {
    lassign $entry inst_name pin_name net_name
    if {![dict exists $leaves_of $net_name]} {
        dict set leaves_of $net_name [register_leaves [$block findNet $net_name]]
    }
    dict lappend srams [list $inst_name $net_name] $pin_name
}
set dbu [$block getDbUnitsPerMicron]
set sram_hangs {}
dict for {key pin_names} $srams {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf [dict get $leaves_of $net_name] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best [list $net $x $y]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 939 "no register leaf under $net_name for $inst_name"
    }
    lassign $best leaf x y
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $parent
    }
    lappend sram_hangs [list $inst_name $pin_names $x $y]
    utl::info FLW 922 [format "%s (%s) on %s, above %s, %.1f um from its buffer" $inst_name \
        [join $pin_names ", "] [$parent getName] [$leaf getName] [expr {$best_distance / double($dbu)}]]
}
# The buffers are made in the database: insert_buffer takes pins by their timing
# names, and it found none for the SRAMs' escaped names and inserted nothing, which
# left six SRAM pins on one net (184.6 fF) on the first try.
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)]
set index 0
foreach hang $sram_hangs {
    lassign $hang inst_name pin_names x y
    set inst [$block findInst $inst_name]
    set parent [[$inst findITerm [lindex $pin_names 0]] getNet]
    set buffer [odb::dbInst_create $block $root_master sram_clk_buf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
utl::info FLW 904 "$index SRAM clock buffers"

# Port budgets from the built tree
# The flow's SDC is read again now, because at_mean_arrival gives each port a reference
# register only once the tree exists.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Far clock buffers to their loads
# The tree builder can leave a buffer far from the leaf buffers it drives. On the tree
# of f2fde2f, clkbuf_6_63__f_core_clk_regs stood 40 um from its 21 leaves above
# u_mc_port1 (148.9 ps of slew at the farthest at SS), those registers were the top's
# latest (555.1 ps), and the hold repair padded the memory controllers' inputs into
# them, with 11,848 buffers in all. Such buffers move before the balance and the repair,
# and again before detailed routing on global-route parasitics (top_clock_move.tcl).
source [file join [file dirname [info script]] top_clock_far.tcl]
set far_buffers [far_clock_buffers $::env(CLOCK_MOVE_SLEW) $::env(CLOCK_MOVE_DISTANCE)]
utl::info FLW 949 "[llength $far_buffers] clock buffers far from their loads, the worst 40 moved"
set far_moved [move_clock_buffers [lrange $far_buffers 0 39]]
if {[llength $far_moved] > 0} {
    # The SRAM clock buffers above still stand on their leaves' buffers.
    foreach inst [$block getInsts] {
        if {[string match sram_clk_buf_* [$inst getName]]} {
            lappend far_moved $inst
        }
    }
    legalize_only $far_moved
    estimate_parasitics -placement
}

# Long clock nets split (CLOCK_SPLIT_SPAN um; 0 leaves the tree as it is)
# The split comes before the balance, which then counts its buffers. Split after it, at
# global route, they made the latest 949 registers of cb21c30 (571.6 to 634.4 ps routed,
# against 64.0 ps of spread for the other 13,024; run record 18).
if {$::env(CLOCK_SPLIT_SPAN) > 0} {
    source [file join [file dirname [info script]] top_clock_split.tcl]
    estimate_parasitics -placement
}

# Gated branches, the heads and cfg_clk against the top's free tree
# The heads' pins go back on the tree first, so that the gates are balanced on the
# tree's final loads.
source [file join [file dirname [info script]] top_head_balance.tcl]
source [file join [file dirname [info script]] top_gate_balance.tcl]
source [file join [file dirname [info script]] top_cfg_balance.tcl]

# Port budgets from the balanced tree
# at_mean_arrival picks its reference register when the constraints are read. Picked
# before the balance, the core_clk reference sat 39 ps ahead of the balanced mean at SS
# (u_mc_port0.pick_pointer[3] at 439.3 ps against 478.7 ps).
array unset ::clock_arrival::chosen
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {key pin} [array get ::clock_arrival::chosen] {
    utl::info FLW 939 "port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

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

# The memory controllers' response data inputs carry most of this pass: their budget
# counts from the mean arrival, and the 5% derates on some 480 ps of clock give them no
# common path credit. On the tree of 1a8c5a1 they took 3,263 (MC1) and 2,657 (MC0) of
# 12,819 hold buffers, packed beside the ports, and global route then overflowed in
# 2,326 gcells. The platform bars the HB delay cells with every *xp* cell; they are
# freed for this pass only, since each gives a BUFx2's delay several times over in
# less area.
set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(FUNCTIONAL_HOLD_MARGIN) -verbose
set_dont_use $delay_cells
unset_disable_timing -from CLK -to SI $scan_flops

# Setup, and hold of the scan links
# With the legalizer's default reach (500 sites and 100 rows, 27 um), 286 of about
# 12,000 hold buffers stayed unplaced (DPL-0036); the farthest then moved 49.7 um.
# Hold buffers tolerate the longer wire.
repair_timing_helper
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -setup -include_internal_latency -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
