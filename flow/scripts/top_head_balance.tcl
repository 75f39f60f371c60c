# The heads' core_clk pins back on the tree of mha_top, and the tree against them

set block [ord::get_db_block]

# Heads against the top's registers
# With the heads' pins on its macro tree, the tree builder balanced each pin plus the
# insertion that the head's timing view gives with about 180 ps of delay buffers at the
# root of its register tree, while the heads' pins, three buffers from the port, needed
# delay of their own; the top's registers reached 685.7 ps on the routed top of commit
# 5937efa, against 595 ps allowed. The pins are now off the tree while it is built, and
# come back here on the port's net through repeaters. The rest of the tree is then
# delayed to the latest head, and the earlier heads to the top's mean: the middle of a
# head's insertion (its view's min and max clock tree path) meets the mean of the top's
# registers, with the pin at most HEAD_PIN_LATENCY_LIMIT after the root (the plan allows
# 300 ps). Times are at the slow corner, on placement parasitics.
proc head_tree_path {lib_file pin_name} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        utl::error FLW 923 "no pin $pin_name in $lib_file"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start $end]
    set paths {}
    foreach kind {min max} {
        # The brace after cell_rise(scalar) is matched by a dot, to keep this body balanced.
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $body -> value]} {
            utl::error FLW 924 "no ${kind}_clock_tree_path on $pin_name in $lib_file"
        }
        lappend paths $value
    }
    return $paths
}

proc pin_arrival {pin_name clock corner} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock $corner]} {
        utl::error FLW 925 "no $clock arrival at $pin_name"
    }
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

lassign [head_tree_path $::env(TOP_HEAD_VIEWS)/mha_head_slow.lib core_clk] inside_min inside_max
set inside [expr {($inside_min + $inside_max) / 2.0}]
set top_mean [mean_clock_arrival core_clk slow]
set pin_target [expr {min($top_mean - $inside, $::env(HEAD_PIN_LATENCY_LIMIT))}]
utl::info FLW 926 [format "core_clk: top registers at %.1f ps on average, head insertion %.1f to %.1f ps, head pins aimed at %.1f ps" \
    $top_mean $inside_min $inside_max $pin_target]
set dbu [$block getDbUnitsPerMicron]

# Head pins back on the tree
# Each head's core_clk pin was taken off before the tree was built (top_cts_pre.tcl).
# It now hangs on the clock port's own net, ahead of both roots that the tree builder
# made (one for its registers, one for its clock gates), through CLOCK_ROOT_CELL
# repeaters from the port every CLOCK_REPEATER_DISTANCE um, across first: on a scratch
# tree, one buffer driving 202 um of wire put a head pin at 300.0 ps, against 263.8 ps
# with repeaters. A head pin cannot come earlier than its repeated wire allows.
set root_net ""
set tree_loads {}
foreach entry $::top_head_clocks {
    lassign $entry head root_name
    set net [$block findNet $root_name]
    if {$root_net eq ""} {
        set root_net $net
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isInputSignal]} {
                lappend tree_loads [[$net_iterm getInst] getName]/[[$net_iterm getMTerm] getName]
            }
        }
    } elseif {$net ne $root_net} {
        utl::error FLW 918 "$head/core_clk was on [$net getName], the other heads on [$root_net getName]"
    }
}
set bterms [$root_net getBTerms]
if {[llength $bterms] != 1} {
    utl::error FLW 918 "[$root_net getName] has [llength $bterms] ports, not one"
}
lassign [[lindex $bterms 0] getFirstPinLocation] found port_x port_y
set heads {}
foreach entry $::top_head_clocks {
    lassign $entry head root_name
    lappend heads $head
    [[$block findInst $head] findITerm core_clk] connect $root_net
}
estimate_parasitics -placement
set step [expr {round($::env(CLOCK_REPEATER_DISTANCE) * $dbu)}]
foreach head $heads {
    set pin [get_pins $head/core_clk]
    lassign [[[$block findInst $head] findITerm core_clk] getAvgXY] found pin_x pin_y
    set x $port_x
    set y $port_y
    # The first repeater stands at the port, so that the port's own driver sees four
    # short stubs: with the first one 60 um away, the port's net took 45.1 fF and its
    # edge 162.3 ps, with a slew of 347.9 ps, against 69 ps before.
    set index 0
    while {1} {
        insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${head}_clk_root_$index -net_name ${head}_clk_root_$index
        incr index
        if {abs($pin_x - $x) + abs($pin_y - $y) <= $step} {
            break
        }
        # The next repeater stands CLOCK_REPEATER_DISTANCE further on, across first.
        set dx [expr {$pin_x - $x}]
        if {abs($dx) >= $step} {
            set x [expr {$x + ($dx > 0 ? $step : -$step)}]
        } else {
            set rest [expr {$step - abs($dx)}]
            set x $pin_x
            set dy [expr {$pin_y - $y}]
            set y [expr {$y + ($dy > 0 ? min($rest, $dy) : max(-$rest, $dy))}]
        }
    }
    utl::info FLW 928 [format "%s/core_clk on %s through %d repeaters" $head [$root_net getName] $index]
}
estimate_parasitics -placement

# Register tree against the heads
# The rest of the tree then waits for the latest head: delay buffers on the port's net,
# in front of both of the tree builder's roots, bring the top's mean to the latest
# head's registers (the middle of its insertion), and the earlier heads get delay
# buffers of their own below. The first buffer, which drives both roots, is a
# CLOCK_ROOT_CELL, and the others are CLOCK_DELAY_CELL in front of it.
set latest 0.0
foreach head $heads {
    set latest [expr {max($latest, [pin_arrival $head/core_clk core_clk slow])}]
}
set latest [expr {min($latest, $::env(HEAD_PIN_LATENCY_LIMIT))}]
# They stand at the port too, so that the port's driver sees only short stubs and the
# last of them, a CLOCK_ROOT_CELL, drives the wire to both roots.
set root_x $port_x
set root_y $port_y
set padded 0
set pad_input ""
while {$latest + $inside - $top_mean > 15.0 && $padded < 16} {
    if {$pad_input eq ""} {
        insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -load_pins [get_pins $tree_loads] \
            -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
            -buffer_name core_clk_head_pad_$padded -net_name core_clk_head_pad_$padded
        set pad [[[[$block findITerm [lindex $tree_loads 0]] getNet] getFirstOutput] getInst]
        set pad_input [$pad getName]/A
    } else {
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $pad_input] \
            -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
            -buffer_name core_clk_head_pad_$padded -net_name core_clk_head_pad_$padded
    }
    incr padded
    estimate_parasitics -placement
    set top_mean [mean_clock_arrival core_clk slow]
}
set pin_target [expr {min($top_mean - $inside, $::env(HEAD_PIN_LATENCY_LIMIT))}]
utl::info FLW 929 [format "core_clk: latest head pin at %.1f ps, %d delay buffers on the port's net, top registers now at %.1f ps on average, head pins aimed at %.1f ps" \
    $latest $padded $top_mean $pin_target]
foreach head [lsort $heads] {
    set pin_name $head/core_clk
    set iterm [[$block findInst $head] findITerm core_clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set added 0
    set arrival [pin_arrival $pin_name core_clk slow]
    # One buffer adds about 20 ps, so a pin within 15 ps of its aim is left alone.
    while {$pin_target - $arrival > 15.0 && $added < 12} {
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $pin_name] \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 1.0}]] \
            -buffer_name ${head}_clk_delay_$added -net_name ${head}_clk_delay_$added
        incr added
        estimate_parasitics -placement
        set arrival [pin_arrival $pin_name core_clk slow]
    }
    utl::info FLW 927 [format "%s/core_clk: %d delay buffers, pin at %.1f ps, registers inside at %.1f to %.1f ps" \
        $head $added $arrival [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]]
}
