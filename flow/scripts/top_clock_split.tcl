# Long clock nets of mha_top split after the tree is built, before its balance

# The tree builder sizes a subtree by its sinks' count, and a gated subtree whose
# registers lie far apart gets long nets: on the tree of commit 5937efa, one BUFx12
# of g_dispatch[0]'s beat clock drove 14 leaf buffers over 226 um (70.1 fF at global
# route, 137.9 ps to the farthest), and those registers were the latest of the top
# (682.9 ps against a mean of 547.4 ps). Every clock net whose driver and loads span
# more than CLOCK_SPLIT_SPAN um (half perimeter of their box), with four loads or more
# (so that no branch of the tree's upper levels is split), is cut here along the
# box's longer side at its widest gaps, one group for each CLOCK_SPLIT_SPAN um, and
# each group of two or more loads gets a CLOCK_ROOT_CELL at its centre. The driver
# then carries a few buffer inputs, and each far group its own strong driver.
# The tree builder's dummy loads (clkload*) stay on the net. On 41196c8 the split cut
# six loads into equal halves, and the dummy beside the driver took the far half's
# buffer back to the middle (run record 22).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit $::env(CLOCK_SPLIT_SPAN)

proc split_box {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } elseif {![string match clkload* [[$iterm getInst] getName]]} {
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq "" || [llength $loads] < 4 || [llength [$net getBTerms]] > 0} {
        continue
    }
    lassign [split_box [concat [list $driver] $loads]] x0 y0 x1 y1
    set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    if {$span > $span_limit} {
        lappend long_nets [list $net $span $loads [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]]
    }
}

set added 0
foreach entry $long_nets {
    lassign $entry net span loads axis
    set net_name [$net getName]
    set groups [expr {int(ceil($span / $span_limit))}]
    set groups [expr {min($groups, [llength $loads])}]
    set loads [lsort -integer -index $axis $loads]

    # Cuts at the widest gaps between neighbouring loads
    set gaps {}
    for {set index 1} {$index < [llength $loads]} {incr index} {
        lappend gaps [list $index [expr {[lindex $loads $index $axis] - [lindex $loads [expr {$index - 1}] $axis]}]]
    }
    set cuts [lsort -integer [lmap gap [lrange [lsort -integer -decreasing -index 1 $gaps] 0 [expr {$groups - 2}]] {lindex $gap 0}]]
    set bounds [concat 0 $cuts [llength $loads]]
    set made 0
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [lindex $bounds $group] [expr {[lindex $bounds [expr {$group + 1}]] - 1}]]
        if {[llength $members] < 2} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach member $members {
            lassign $member x y iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set count [llength $members]
        regsub -all {[^A-Za-z0-9_]} $net_name _ base
        insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -load_pins $pins \
            -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
            -buffer_name clksplit_${added}_$base -net_name clksplit_${added}_$base
        incr added
        incr made
    }
    # insert_buffer does nothing with pins that it cannot find by name, so the net's
    # loads are counted again.
    set remaining 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
            incr remaining
        }
    }
    if {$remaining > [llength $loads] - $made} {
        utl::error FLW 905 "$net_name kept $remaining of its [llength $loads] loads after $made buffers"
    }
    utl::info FLW 937 [format "%s: %d loads over %.1f um, %d buffers, %d loads left on it" $net_name [llength $loads] $span $made $remaining]
}
utl::info FLW 938 "$added buffers on [llength $long_nets] clock nets over $span_limit um"
if {$added > 0} {
    detailed_placement
    source [file join [file dirname [info script]] top_connect.tcl]
}
