==================================================
mha_top on the new RTL: placement, tree and rows
==================================================

These runs take ``mha_top`` on the RTL of commit e765a1e (a pipeline stage on the
MC response path) through placement, its first clock tree and global routing, with
the routed head's views (``eco2``) and the top's own scan chains stitched. Slack is
at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF, 0.77 V,
25 C), from the flow's timer with placement parasitics. Each stage ran with 4 to 8
threads beside other runs.

Placement
=========

The top's 14,050 flops are swapped to scan flops and stitched by location after
global placement::

    [INFO FLW-0920] Chain 16 (core_clk): 4655 flops, 0 falling-edge
    [INFO FLW-0920] Chain 17 (core_clk): 4656 flops, 0 falling-edge
    [INFO FLW-0920] Chain 18 (core_clk): 4656 flops, 0 falling-edge
    [INFO FLW-0920] Chain 19 (cfg_clk): 83 flops, 0 falling-edge

With ideal clocks the top's own ``core_clk`` paths meet 1.25 ns after detailed
placement, and one path through head 3 misses by 4.3 ps
(``runs/mha_top_place_paths.txt``). On the old RTL the top's own paths missed by
102.7 ps. The cells cover 10,626 um² (15.2% of the core), the core 52.3% with the
heads and macros.

Global route of the centred columns
===================================

Global routing of the placed top without its tree (``make top-grt-probe``) did not
converge with the regfiles in four upright columns of two and a 27.5 um passage
through each column::

    iteration    overflow
    5            2,691
    10           1,358
    15             657

The overflow lay over the lower macros of the west columns and in the 15 um band
between them and the heads, where the north ports of heads 1 and 2 escape. Moving
the upper macros flush with the core's top edge doubled that band, but the same
probe then read 4,261 after 5 iterations, now over the upper west columns, which
had taken the traffic that used the band above them. Every upright column leaves
only M6 to the east-west traffic that crosses it, wherever the passage is.

The regfiles now stand in one row of four mirrored pairs, flush with the core's top
edge and centred over the request pipeline, with each pair's pin edges facing a
10 um channel (commit 3ac3d50). That leaves the 92 um of the strip below the row free
for the traffic between the west and east halves.

The first tree
==============

The tree on the centred-column placement took 20 minutes with its repairs: setup
+10.7 ps, hold +0.8 ps, 6,695 hold buffers (+0.7% of the area). The heads' pins got
one to three delay buffers and stand at 277 to 290 ps, so their registers arrive at
460 to 520 ps.

The skew of the top's own registers was 131 ps (466.5 to 598.1 ps, midpoint of
early and late arrival). The free tree's 8,741 registers spread from 489.9 to 571.2
ps (2% to 98%: 493.9 to 562.5 ps), and the late ones are in ``u_mc_port1`` and
``u_reg_port`` at the east and west ends of the strip. The 92 clock gates' groups,
whose gate the tree builder balances like a register, had means from 469 to 573 ps:

=========================================  ========  ===============
gated group                                flops     mean (ps)
=========================================  ========  ===============
snoop queue 0 entries 2 and 4              42 each   469.4, 472.6
S2M dispatch 2 and 3 beat gates            272 each  473.6, 475.3
free tree                                  8,741     508.3
snoop table slots 0 to 15                  15 each   543.6 to 550.3
write assembly 2 and 3 (low and high)      256 each  561.1 to 572.5
=========================================  ========  ===============

A balancing step now follows the tree (``flow/scripts/top_gate_balance.tcl``). A
gate whose registers' mean lies more than 12 ps from the free tree's gets delay
buffers in front of its CLK pin (one BUFx4 SLVT adds 21.8 ps there), and a late gate
is hung on the nearest clock net that arrives early enough. A trial on this database
delayed 10 gates and moved 40, but it let gates move 120 um onto trunk nets, and the
new wire cost as much as the move gained (0.55 ps per um): the write assembly
groups stayed 60 ps late, and the registers then spread from 486.7 to 605.2 ps. The
step now counts that wire delay and moves a gate at most 60 um.
