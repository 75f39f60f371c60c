# M7 supply wires on free tracks only (x = 0.080 or 0.144 + 0.192k um), one a track group

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reserved {}
set m7_wires 0
set tracks_by_group {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            incr m7_wires
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set track [expr {($centre - round(0.016 * $dbu)) % round(0.192 * $dbu)}]
            if {$track != round(0.064 * $dbu) && $track != round(0.128 * $dbu)} {
                lappend reserved [expr {double($centre) / $dbu}]
            }
            set group [expr {($centre - round(0.016 * $dbu)) / round(0.192 * $dbu)}]
            if {![dict exists $tracks_by_group $group] || $track ni [dict get $tracks_by_group $group]} {
                dict lappend tracks_by_group $group $track
            }
        }
    }
}
if {$m7_wires == 0} {
    error "top_pdn_check: the grid has no M7 supply wires"
}
if {[llength $reserved] > 0} {
    error "top_pdn_check: [llength $reserved] of $m7_wires M7 supply wires are off the free tracks, at x = [lrange [lsort -real $reserved] 0 5] um"
}
# Wires on both free tracks of one group put their V6 cuts 32 nm apart.
set crowded {}
dict for {group tracks} $tracks_by_group {
    if {[llength $tracks] > 1} {
        lappend crowded [expr {(0.016 * $dbu + 0.192 * $dbu * $group) / $dbu}]
    }
}
if {[llength $crowded] > 0} {
    error "top_pdn_check: [llength $crowded] track groups hold M7 supply wires on both free tracks, from x = [lrange [lsort -real $crowded] 0 5] um"
}
utl::info FLW 911 "$m7_wires M7 supply wires, all on free tracks, one a track group"
