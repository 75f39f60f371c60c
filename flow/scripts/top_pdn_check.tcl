# M7 supply wires on free tracks only (x = 0.080 or 0.144 + 0.192k um)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reserved {}
set m7_wires 0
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
        }
    }
}
if {$m7_wires == 0} {
    error "top_pdn_check: the grid has no M7 supply wires"
}
if {[llength $reserved] > 0} {
    error "top_pdn_check: [llength $reserved] of $m7_wires M7 supply wires are off the free tracks, at x = [lrange [lsort -real $reserved] 0 5] um"
}
utl::info FLW 911 "$m7_wires M7 supply wires, all on free tracks"
