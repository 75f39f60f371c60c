# Gated clock branches of mha_top against its free tree, after the tree is built

# The tree builder balances a clock gate's CLK pin like a register, so each gated
# branch arrives later by the gate and its own subtree, and small branches land early
# or late by however their gate was clustered. On the first tree the means of the 100
# gated groups spread from 469 to 573 ps around the free registers' 508 ps, which took
# the top's skew to 131 ps. Each gate whose registers' mean lies more than
# GATE_BALANCE_TOLERANCE from the free registers' mean is moved here: an early gate gets
# delay buffers in front of its CLK pin, and a late one is hung on the nearest clock net
# that arrives earlier by the difference. Times are at the slow corner, each register's
# latency the midpoint of its early and late arrival, on placement parasitics.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(GATE_BALANCE_TOLERANCE)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock gate above a clock pin, through the tree's buffers and inverters, or "" for
# the free tree
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc slow_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk slow]} {
        return ""
    }
    return [expr {[dict get $arrivals core_clk slow] * 1e12}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers by gate
proc gate_groups {} {
    set groups [dict create "" {}]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $latencies core_clk] {
        if {![dict exists $corners slow]} {
            continue
        }
        set gate [gate_of [sta::sta_to_db_pin $pin]]
        dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] [expr {[dict get $corners slow] * 1e12}]
    }
    return $groups
}

proc gate_clock_pin {name} {
    return [sta::find_pin $name/CLK]
}

set groups [gate_groups]
set free_mean [mean [dict get $groups ""]]
utl::info FLW 930 [format "core_clk: %d free registers at %.1f ps on average, %d clock gates" \
    [llength [dict get $groups ""]] $free_mean [expr {[dict size $groups] - 1}]]

# Clock nets of the tree, with the arrival at their driver and its place
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet* [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [gate_of $driver] ne ""} {
        continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set arrival [slow_arrival [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]]
    if {$arrival eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend tree_nets [list $net $arrival $x $y]
}

set delayed 0
set moved 0
set buffers 0
set step ""
set late {}
dict for {name latencies} $groups {
    if {$name eq ""} {
        continue
    }
    set offset [expr {[mean $latencies] - $free_mean}]
    if {abs($offset) <= $tolerance} {
        continue
    }
    if {$offset > 0} {
        lappend late $name $offset [slow_arrival [gate_clock_pin $name]]
        continue
    }

    # Early gate: delay buffers in front of CLK. The first buffer's delay is measured,
    # and every later gate gets as many as its offset needs at that step, because
    # estimating the parasitics again after each one takes about a minute.
    set gate [$block findInst $name]
    lassign [$gate getLocation] gate_x gate_y
    set start [slow_arrival [gate_clock_pin $name]]
    set count [expr {$step eq "" ? 1 : int(round(-$offset / $step))}]
    for {set added 0} {$added < $count} {incr added} {
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [gate_clock_pin $name] \
            -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
            -buffer_name gate_clock_delay_$buffers -net_name gate_clock_delay_$buffers
        incr buffers
    }
    if {$step eq ""} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set step [expr {[slow_arrival [gate_clock_pin $name]] - $start}]
        utl::info FLW 935 [format "one %s adds %.1f ps in front of a gate" $::env(CLOCK_DELAY_CELL) $step]
        set extra [expr {int(round(-$offset / $step)) - 1}]
        for {set added 0} {$added < $extra} {incr added} {
            insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [gate_clock_pin $name] \
                -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
                -buffer_name gate_clock_delay_$buffers -net_name gate_clock_delay_$buffers
            incr buffers
        }
        set count [expr {$extra + 1}]
    }
    incr delayed
    utl::info FLW 931 [format "%s: %+.1f ps, %d delay buffers" $name $offset $count]
}

# Late gate: the nearest tree net, within MAX_GATE_MOVE um, that arrives early enough
# with CLOCK_WIRE_DELAY ps per um of new wire. On the first tree a gate moved 118 um
# onto a trunk gained nothing, which that estimate (0.55 ps/um) would have foreseen.
# The pins are moved in the database after every buffer is in, because the parasitic
# estimate does not follow a database edit.
array set moves {}
foreach {name offset start} $late {
    set gate [$block findInst $name]
    lassign [$gate getLocation] gate_x gate_y
    set aim [expr {$start - $offset}]
    set best ""
    set best_distance inf
    set earlier ""
    set earlier_distance inf
    foreach entry $tree_nets {
        lassign $entry net arrival x y
        set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        set arrival [expr {$arrival + $::env(CLOCK_WIRE_DELAY) * $distance}]
        if {$arrival > $aim + 4.0 || $distance > $::env(MAX_GATE_MOVE)} {
            continue
        }
        if {$arrival >= $aim - $tolerance && $distance < $best_distance} {
            set best [list $net $arrival]
            set best_distance $distance
        }
        if {$distance < $earlier_distance} {
            set earlier [list $net $arrival]
            set earlier_distance $distance
        }
    }
    # Without a net near the aim, the nearest earlier one serves, with delay buffers
    # in front of CLK for the rest. On the tree of e49e755 eleven S2M dispatch and
    # snoop table gates found no net within 12 ps of their aim, and their registers
    # stayed up to 74 ps late.
    set pad 0
    if {$best eq "" && $earlier ne "" && $step ne ""} {
        set best $earlier
        set best_distance $earlier_distance
        set pad [expr {int(round(($aim - [lindex $best 1]) / $step))}]
    }
    if {$best eq ""} {
        utl::warn FLW 932 [format "%s: %+.1f ps, no clock net arrives near %.1f ps within %s um" \
            $name $offset $aim $::env(MAX_GATE_MOVE)]
        continue
    }
    set moves($name) [list {*}$best $offset $start $best_distance $pad]
}
foreach name [array names moves] {
    lassign $moves($name) net arrival offset start distance pad
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$gate getLocation] gate_x gate_y
    for {set added 0} {$added < $pad} {incr added} {
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [gate_clock_pin $name] \
            -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
            -buffer_name gate_clock_delay_$buffers -net_name gate_clock_delay_$buffers
        incr buffers
    }
    incr moved
    utl::info FLW 933 [format "%s: %+.1f ps, CLK from %.1f ps to %s (%.1f ps with its wire, %.1f um away), %d delay buffers" \
        $name $offset $start [$net getName] $arrival $distance $pad]
}

estimate_parasitics -placement
set groups [gate_groups]
set all {}
dict for {name latencies} $groups {
    lappend all {*}$latencies
}
set free_mean [mean [dict get $groups ""]]
set means [lmap name [dict keys $groups] {expr {[mean [dict get $groups $name]] - $free_mean}}]
utl::info FLW 934 [format "core_clk: %d gates delayed, %d moved; gated means now %+.1f to %+.1f ps from the free tree, registers from %.1f to %.1f ps" \
    $delayed $moved [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
