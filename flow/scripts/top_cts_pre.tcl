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

# Head clock pins off the tree
# With the heads' core_clk pins on it, the tree builder put them on its macro tree with
# the insertion that the head's timing view gives, and matched them with eight delay
# buffers (about 180 ps) at the root of the register tree, which every top register and
# SRAM then carried: on the routed top of commit 5937efa the top's registers reached
# 685.7 ps against 595 ps allowed, while the heads' pins, three buffers from the port,
# needed delay buffers of their own. The pins come off here and are hung on the free
# register tree after it is built (top_head_balance.tcl).
set ::top_head_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "mha_head"} {
        continue
    }
    set iterm [$inst findITerm core_clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 918 "[$inst getName]/core_clk is not connected"
    }
    lappend ::top_head_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
}
utl::info FLW 919 "[llength $::top_head_clocks] head core_clk pins taken off the tree"
