# Before the clock tree of mha_top

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 (19).
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts SRAMs on its macro tree with the heads, which clocks an SRAM
# well ahead of the flops that it talks to. We take the SRAM clock pins off here and
# hang each on the nearest leaf of its own clock's register tree afterwards.
set ::top_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || $net eq "NULL"} {
            continue
        }
        lappend ::top_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 921 "[llength $::top_sram_clocks] SRAM clock pins taken off the tree"
