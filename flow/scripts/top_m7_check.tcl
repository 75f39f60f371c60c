# Signal wires clear of the reserved M7 tracks (x = 0.016 + 0.192k um)
# Also runs alone on a database: M7_CHECK_ODB=... openroad -exit -no_init top_m7_check.tcl

if {[info exists ::env(M7_CHECK_ODB)]} {
    read_db $::env(M7_CHECK_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# A bus wire on a reserved track is 0.032 um wide and needs 0.032 um of space, so no shape
# of ours may come within 0.048 um of the track's centre. A wire on the next free track
# ends exactly there.
proc near_reserved {x0 x1 dbu} {
    set first [expr {round(0.016 * $dbu)}]
    set pitch [expr {round(0.192 * $dbu)}]
    set keep_out [expr {round(0.048 * $dbu)}]
    set track [expr {$first + (($x0 - $keep_out - $first) / $pitch + 1) * $pitch}]
    return [expr {$track < $x1 + $keep_out}]
}

set shapes 0
set faults {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set boxes {}
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                foreach box [[$shape getTechVia] getBoxes] {
                    if {[$box getTechLayer] eq $m7} {
                        lappend boxes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getX] + [$box xMax]}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                lappend boxes [list [$shape xMin] [$shape xMax]]
            }
            foreach box $boxes {
                incr shapes
                lassign $box x0 x1
                if {[near_reserved $x0 $x1 $dbu]} {
                    lappend faults [format "%s at x %.3f-%.3f um" [$net getName] \
                        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
                }
            }
        }
    }
}

if {[llength $faults] > 0} {
    utl::error FLW 941 "[llength $faults] of $shapes M7 signal shapes come within 0.048 um of a reserved track: [lrange $faults 0 4]"
}
utl::info FLW 940 "$shapes M7 signal shapes, none within 0.048 um of a reserved track"
