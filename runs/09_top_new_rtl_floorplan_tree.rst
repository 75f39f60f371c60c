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
for the traffic between the west and east halves. The same probe then converged:

=========  ===================  =================  ==============
iteration  centred columns      upper macros       regfile row
                                flush              
=========  ===================  =================  ==============
5          2,691                4,261              392
10         1,358                not run            41
15         657                  not run            1
=========  ===================  =================  ==============

The placed row floorplan has WNS -3.5 ps with ideal clocks, all five macro items of
our floorplan check pass on it, and its picture is ``runs/mha_top_placed.png``.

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

The tree on the regfile row
===========================

On the row floorplan the tree step took 24 minutes. The balancing step delayed 9
gates and moved 26, and left 21 late gates where they were, because no clock net
within 60 um arrived early enough (most of them snoop queue and snoop table gates of
15 to 42 flops, 16 to 43 ps late)::

    [INFO FLW-0930] core_clk: 8741 free registers at 491.5 ps on average, 92 clock gates
    [INFO FLW-0934] core_clk: 9 gates delayed, 26 moved; gated means now -27.3 to +36.8 ps from the free tree, registers from 469.3 to 534.9 ps
    [INFO FLW-0927] u_head0/core_clk: 3 delay buffers, pin at 289.3 ps, registers inside at 473.0 to 518.5 ps

Each head pin got two or three delay buffers and stands at 288.6 to 291.6 ps, so the
heads' registers arrive at 472.3 to 520.8 ps by their views. With placement
parasitics the top's registers then span 65.6 ps and the whole hierarchy about the
same, against 80 and 100 ps; the extracted figures come from our tree check on the
routed top.

The repair after the tree left setup +52.6 ps and hold +1.4 ps. It inserted 9,340
hold buffers for the functional paths at a 15 ps margin and then 6,964 more, mostly
on scan links between neighbours in different gated groups, at a 2 ps margin.

Checks on the tree's database
=============================

Our floorplan check passes all 23 items on the top after its tree, with the chains
by domain (three of ``core_clk``, one of ``cfg_clk``) and the M7 reservation kept.
Its new rule, that a regfile may face a mirrored twin across at most 12 um instead
of the die centre, was seen to fail on a copy of the floorplan with one sharer
macro moved 10 um east (``macro_orientation`` and ``macro_legal`` both failed).

The sign-off's early run on the same database (``--early`` on ``4_cts.odb``) passes
what it judges there: lock, taps over all 82,661 cells, exceptions (3 of 3),
constrained (19 of 19) and sdc (27 of 27), on 70,496 timed endpoints.

Our cell check, on placement estimates, reads 10.05% of the top's cell area in hold
buffers (16,304 BUFx2, 1,188.6 of 11,831.1 um²), just over the 10% limit, 6.6% SLVT
cells and 54.4% utilization. The shift simulation of the top's netlist after the
tree with the heads' signed-off netlist flushes 256 bits through each of the 20
chains with no error (``SHIFT PASS: 20 chains``; the top's own chains are 4,655,
4,656, 4,656 and 83 flops long).

Global route with the tree
==========================

Global routing of the row floorplan with its tree and hold buffers
(``make top-grt``, 50 extra iterations allowed) converged slowly, each iteration
taking 2 to 7 minutes on one thread::

    iteration    overflow
    10           198
    20           21
    30           5

The five left after 30 iterations were single gcells, one wire each, over the
regfile row's channels and near head 2's north edge. The run was still going when
this record was written, so its repairs at global-route parasitics, detailed
routing, the GDS merge and the top's sign-off have not run.

Not checked
===========

The top has no routed database yet, so nothing here is extracted: the skew figures
are the flow's placement estimates, and the hold-buffer share is our cell check on
the tree's database with ``ESTIMATE=1``. The 21 late gates that the balancing step
could not move are not yet measured after routing. Flat timing of the hierarchy, the
top's IR drop and power, and its sign-off run in either mode were not run.
