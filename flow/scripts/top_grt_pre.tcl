# Before global routing of mha_top

# Every routing layer keeps the platform's 25% of derating for pins, vias and the
# detailed router's detours, except M6. M6 is the only horizontal layer over the regfile
# row and has no pins and few vias to leave room for, so it gets 15%. The per-layer call
# comes after the range, since a later call overwrites an earlier one (the first runs set
# them the other way round, which left M6 at 25%).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.15

# Clock nets without their rule
# The tree builder gives 203 clock nets double spacing (CTS_NDR_*). With overflow left
# after its iterations, the router takes the rule off one net at a time and runs every
# iteration again, 13 minutes a round, so the rules come off before it starts.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Incremental routes
source [file join [file dirname [info script]] top_clock_report.tcl]
source [file join [file dirname [info script]] top_clock_route.tcl]
set ::top_clock_alone [file join [file dirname [info script]] top_clock_alone.tcl]
# Every call of global_route sets its iterations and -allow_congestion afresh, so the
# flow's incremental routes after its repairs ran 50 iterations over the whole top and
# stopped on the overflow that the first route leaves (GRT-0116). They get
# GLOBAL_ROUTE_INCREMENTAL_ARGS instead.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {"-end_incremental" in $args} {
            lappend args {*}$::env(GLOBAL_ROUTE_INCREMENTAL_ARGS)
        }
        # The clock nets of the stage's database routed alone, in a session of their
        # own, because the router keeps its list of nets to route (top_clock_route.tcl)
        set first [expr {"-start_incremental" ni $args && "-end_incremental" ni $args}]
        if {$first} {
            set ::env(ODB) $::env(RESULTS_DIR)/4_cts.odb
            set ::env(SEGMENTS) $::env(RESULTS_DIR)/5_1_grt_clock.segs
            exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::top_clock_alone \
                >@ stdout 2>@ stderr
        }
        uplevel 1 [list ::global_route_stock {*}$args]
        # After the first route, and before the stage's repairs, the clock nets take
        # the routes that the tree stage balanced them on (top_clock_route.tcl), and the
        # clock's arrivals are reported on the signals' routes and then on those.
        if {$first} {
            set_propagated_clock [all_clocks]
            estimate_parasitics -global_routing
            top_clock_arrivals
            top_clock_routes_restore $::env(RESULTS_DIR)/5_1_grt_clock.segs \
                $::env(RESULTS_DIR)/5_1_grt_routes.segs
            estimate_parasitics -global_routing
            top_clock_arrivals
        }
    }
}

# Setup only
# The stage's timing repair works on global-route parasitics, which it estimates again
# for each net that it changes. Setup took under 10 minutes there on the tree of commit
# 14b9648 (436 endpoints, -206.2 ps to +2.0 ps), but hold went at about three endpoints a
# minute (1,093 endpoints from -48.7 ps, most of them the write data of the buffer
# macros), so hold is left to the ECO round on the routed database (make top-eco).
if {[info commands ::repair_timing_helper_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_stock
    proc ::repair_timing_helper {args} {
        uplevel 1 [list ::repair_timing_helper_stock -setup {*}$args]
    }
}
