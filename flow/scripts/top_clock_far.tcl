# Clock buffers of mha_top that stand far from their loads

# Worst slew over a net's loads, in ps, and the loads' centre in database units
proc clock_net_loads {net} {
    set worst 0.0
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            utl::error FLW 942 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
            set worst $slew
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [list $worst [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Buffers whose loads see more than slew_limit ps at the slow corner, with the loads'
# centre more than distance_limit um away, worst first: {inst net x y slew distance count}
proc far_clock_buffers {slew_limit distance_limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![string match BUF* [$master getName]]} {
            continue
        }
        # The heads' repeaters and the delay buffers at the clock ports
        # (top_head_balance.tcl, top_cfg_balance.tcl) stand where they are on purpose.
        if {[string match *_head_pad_* [$inst getName]] || [string match *_clk_root_* [$inst getName]] \
                || [string match *_clk_delay_* [$inst getName]]} {
            continue
        }
        set loads [clock_net_loads $net]
        if {$loads eq ""} {
            continue
        }
        lassign $loads worst x y count
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$worst > $slew_limit && $distance > $distance_limit} {
            lappend moves [list $inst $net $x $y $worst $distance $count]
        }
    }
    return [lsort -real -decreasing -index 4 $moves]
}

# Each buffer to its loads' centre
proc move_clock_buffers {moves} {
    set moved {}
    foreach move $moves {
        lassign $move inst net x y worst distance count
        set box [$inst getBBox]
        $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
        $inst setPlacementStatus PLACED
        lappend moved $inst
        utl::info FLW 943 [format "%s (%s, %d loads): %.1f ps of slew, its loads' centre %.1f um away" \
            [$inst getName] [$net getName] $count $worst $distance]
    }
    return $moved
}

# Legal places for the given cells only
proc legalize_only {moved} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
