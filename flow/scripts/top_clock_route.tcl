# Clock nets of mha_top routed first, on their own

# On the global routes of 41196c8 the core_clk registers spread from 498.8 to 726.3 ps,
# against 468.0 to 533.9 ps on the tree stage's placement estimate. The same tree with
# its clock nets routed alone, and those routes put in place of the clock nets' routes
# among the signals, spread from 488.2 to 554.4 ps: the rest were detours of the clock
# nets around the congested middle of the strip, where M6 is their only horizontal
# layer (run record 25). So the global-route stage routes the clock nets alone first,
# in a session of their own (top_clock_alone.tcl), and keeps those routes for them,
# leaving the detailed router to fit the signals around them. The tree stage balances
# on the placement estimate, which put that tree within 6 ps of its own routes.

# Clock nets, by the tree builder's and our own buffers' signal type
proc top_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    return $nets
}

# Segment files: a net's name, then its segments between parentheses
proc route_segments_read {file_name} {
    set segments [dict create]
    set file [open $file_name]
    set net ""
    while {[gets $file line] >= 0} {
        if {$net eq ""} {
            if {$line ne ""} {
                set net $line
                set body {}
            }
            continue
        }
        lappend body $line
        if {$line eq ")"} {
            dict set segments $net $body
            set net ""
        }
    }
    close $file
    if {$net ne ""} {
        utl::error FLW 983 "$file_name ends inside the segments of $net"
    }
    return $segments
}

# The clock nets' own routes in place of theirs among the signals
# Every clock net of the design must be in the clock file, and every net of the clock
# file in the design's routes, or the stage stops.
proc top_clock_routes_restore {clock_file work_file} {
    write_global_route_segments $work_file
    set routes [route_segments_read $work_file]
    set clock_routes [route_segments_read $clock_file]
    dict for {net body} $clock_routes {
        if {![dict exists $routes $net]} {
            utl::error FLW 984 "clock net $net of $clock_file has no global route"
        }
        dict set routes $net $body
    }
    foreach net [top_clock_nets] {
        set name [$net getName]
        if {[dict exists $routes $name] && ![dict exists $clock_routes $name]} {
            utl::error FLW 985 "clock net $name has no route of its own in $clock_file"
        }
    }
    set file [open $work_file w]
    dict for {net body} $routes {
        puts $file $net
        puts $file [join $body \n]
    }
    close $file
    read_global_route_segments $work_file
    utl::info FLW 986 "[dict size $clock_routes] clock nets take their own routes from $clock_file"
}

# The clock nets' routes into the database's guides
# read_global_route_segments changes the router's routes but not the guides in the
# database, which the detailed router and every later stage start from, so the clock
# nets' guides are written here from the router's routes: a gcell on the lower layer
# for each via and the gcells along each wire, as the router writes its own.
proc top_clock_guides_save {work_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid_x [[$block getGCellGrid] getGridX]
    set half [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / 2}]
    write_global_route_segments $work_file
    set routes [route_segments_read $work_file]
    set count 0
    foreach net [top_clock_nets] {
        set name [$net getName]
        if {![dict exists $routes $name]} {
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $x $y]
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            lappend pins [list $x $y]
        }
        foreach line [dict get $routes $name] {
            if {[llength $line] != 6} {
                continue
            }
            lassign $line x1 y1 layer1 x2 y2 layer2
            set box [odb::Rect]
            $box init [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
            set lower [$tech findLayer $layer1]
            set upper [$tech findLayer $layer2]
            if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
                lassign [list $upper $lower] lower upper
            }
            set guide [odb::dbGuide_create $net $lower $upper $box 0]
            foreach pin $pins {
                lassign $pin x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    $guide setIsConnectedToTerm 1
                    break
                }
            }
        }
        incr count
    }
    utl::info FLW 987 "guides of $count clock nets written from their global routes"
}
