# Delay in front of the heads' core_clk pins, after the tree of mha_top

set block [ord::get_db_block]

# Heads against the top's registers
# The tree builder hangs the heads' clock pins on its macro tree and balances each pin
# plus the insertion that the head's timing view gives only coarsely: on the first tree
# the heads' registers arrived about 80 ps ahead of the top's, against 100 ps of skew
# allowed across the hierarchy. Buffers in front of each head's core_clk pin now bring
# the middle of the head's insertion (its view's min and max clock tree path) to the
# mean of the top's registers, with the pin itself at most HEAD_PIN_LATENCY_LIMIT after
# the root (the plan allows 300 ps). Times are at the slow corner, on placement parasitics.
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
set heads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mha_head"} {
        lappend heads [$inst getName]
    }
}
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
