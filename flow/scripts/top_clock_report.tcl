# Clock arrival report of mha_top

# Clock arrival on global-route parasitics
# The tree is built and balanced on placement estimates, and on the routed top of commit
# 102824b its registers spread 166.9 ps against 65.6 ps at the tree. Global route is the
# first stage whose wires show that, so the spread is reported here, with the latest and
# earliest registers.
# The report is a procedure, so that the global-route stage can call it both after its
# first route, before any repair, and at its end.
proc top_clock_arrivals {} {
    if {[info commands mean_clock_arrival] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {clock pins} $latencies {
        set arrivals {}
        dict for {pin corners} $pins {
            if {[dict exists $corners slow]} {
                lappend arrivals [list [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]]
            }
        }
        set arrivals [lsort -real -index 1 $arrivals]
        set values [lmap entry $arrivals {lindex $entry 1}]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        utl::info FLW 940 [format "%s at the slow corner: %d registers from %.1f to %.1f ps, mean %.1f ps" \
            $clock [llength $values] [lindex $values 0] [lindex $values end] $mean]
        if {$clock ne "core_clk"} {
            continue
        }
        foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-9 end]] {
            utl::info FLW 941 [format "  %.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
        }
    }
}
