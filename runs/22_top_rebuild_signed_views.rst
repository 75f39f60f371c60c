===========================================================
mha_top rebuilt on the signed head's views, to global route
===========================================================

The top was rebuilt from synthesis on commit 41196c8 with everything that the
review of the routed top of cb21c30 changed before routing: the signed head's
views (row T1), the locked outline (452.511 x 283.629 um), single M7 supply
stripes (T2), the long clock nets split before the tree's balance and the
heads' pins aimed at most 295 ps after the root (T3), scan chains by clock gate
in six ``core_clk`` chains (T4), a design slew limit of 320 ps (T6) and the
shared spare write line (T9). It ran with ``make top-grt NUM_CORES=10`` beside
the sign-off's function checks, and was stopped after global route, as planned
for this session, because detailed routing takes about 80 minutes more. Two
earlier starts of the same chain were stopped at placement and at global
route, when the RTL changed under them (the per-head second line slot and then
the per-head staging register, both over the size limit).

Stages
======

=========================  ===========  ==========================================================
stage                      wall clock   result
=========================  ===========  ==========================================================
synthesis                  2 min 45 s   58,882 cells, 52,850 in the size check (limit 54,000)
floorplan and grid         2 min 45 s   core 126,689.1 um2 (the locked outline), 53% at the start;
                                        175 M7 supply wires, one a track group; the kit's deck on
                                        the grid alone: 0 markers in 258 rules
placement                  26 min       repair_design 1,516 buffers on 21 nets (slew)
clock tree and repair      25 min 42 s  see below
global route and repair    28 min 47 s  see below
=========================  ===========  ==========================================================

The tree
========

On placement parasitics the tree stage put the top's registers at 468.0 to
533.9 ps and the heads' registers, through their pins at 252.3 to 264.0 ps, at
439.8 to 499.4 ps, so every ``core_clk`` register lay within 94.1 ps::

    [INFO FLW-0938] 6 buffers on 3 clock nets over 120 um
    [INFO FLW-0929] core_clk: latest head pin at 272.3 ps, 7 delay buffers on the port's net, top registers now at 474.5 ps on average, head pins aimed at 263.0 ps
    [INFO FLW-0934] core_clk: 60 gates delayed, 12 moved; gated means now -16.5 to +19.4 ps from the free tree, registers from 468.0 to 533.9 ps

Its hold repair inserted 5,636 buffers on the functional paths and 312 on the
scan links, 5,948 in all, against 12,558 on the tree of cb21c30, and left setup
at -6.8 ps and hold at +1.3 ps.

Global route
============

After 10 congestion iterations, 351 gcells stayed over (M6 155, M4 81, M2 76,
M3 34), against 163 on cb21c30::

    M2             1939866        538136           27.74%             4 /  0 / 76
    M4             1920385        582812           30.35%             3 /  0 / 81
    M6             1606030        487737           30.37%             4 /  0 / 155
    Total         10817435       2741059           25.34%            11 /  8 / 351

On the global routes the registers spread from 498.8 to 726.3 ps::

    [INFO FLW-0940] core_clk at the slow corner: 14527 registers from 498.8 to 726.3 ps, mean 550.0 ps

The latest are the beat-tag registers of ``g_dispatch[1]``, on a gated beat
clock whose registers lie over 180 um and which the tree stage split into two
groups (``clknet_2_2__leaf_g_dispatch[1].u_s2m_dispatch.beat_clk``, 6 loads
over 180.1 um). On placement parasitics that branch was balanced, and on the
global routes it is about 175 ps late. On a copy of the saved database, timed
as the flow times it (the same 498.8 to 726.3 ps), 778 registers lie over
595 ps and 4,792 over 560 ps, and the latest register's clock path gains its
183 ps in three places:

=========================================  =================  ===============
net                                        placement          global route
=========================================  =================  ===============
``clknet_0_core_clk`` (top of the tree)    52.9 um, 3.7 ps    322 um, 59.6 ps
``clknet_leaf_5_core_clk`` to the gate     57.8 um, 5.1 ps    181 um, 31.9 ps
the gate's branch to ``clksplit_4``        123 um, 13.0 ps    about 220 um, 41.4 ps
=========================================  =================  ===============

Every detour is on M5 and M6. M6 is the only horizontal layer that the clock
may use, and 212 of the 238 overflowing gcells are horizontal ones in the
column at x 190 to 260 um, y 150 to 260 um, where the pipeline's line buses
cross, so a 35 um horizontal hop of ``clknet_0_core_clk`` took 238 um of M5
looking for M6. In the gate's own branch, the split sorted six loads by x into
two groups of three, and the tree builder's dummy load next to the driver fell
into the far group, so ``clksplit_4`` stands halfway between and shortens
nothing. The 16 beat-tag registers sit 116 um from the gate's other 256, across
that column. A clock layer range from M4 moved the latest register 30 ps
earlier and the mean 20 ps later on a scratch global route, so it is no fix.
The fixes to try are a clone of the gate at such a far cluster before the
balance, a split that leaves the builder's dummy loads out and cuts at the
widest gap, and a balance on a global-route estimate inside the tree stage.

The stage's repairs then worked on the global-route parasitics. repair_design
fixed 139 slew violations with 217 buffers, and setup went from -192.8 ps
(TNS -29,612.1 ps, 730 endpoints, the worst into the write buffer's bank 1) to
+2.6 ps with 253 cells resized (200 of them to another threshold voltage), 74
buffers, 3 clones and 7 pin swaps::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -192.764 |    -5524.6 |   -29612.1 |    730 | u_write_buffer.g_bank\[1\].u_high
    final |      46 |     253 |       74 |      3 |     7 |    +0.0% |    2.627 |    -2489.3 |        0.0 |      0 | u_pipe.g_

What this decides
=================

The changes made before routing hold where they were aimed: the size check
passes, the outline is the locked one at 53%, the grid is clean on the deck's
V6 rules, the tree stage's hold buffers fall by half, and setup meets at
global route. Two things are not ready for detailed routing. The gated beat
clocks of the S2M dispatch are 175 ps late on the global routes, which would
put the top over 595 ps and far over 80 ps of skew, so the tree stage must
balance them on a better estimate or place their gates and split buffers
differently before the top is routed. And 351 gcells stay over after global
routing, twice the overflow of cb21c30, mostly on M6 and M4; the detailed
router cleared 163 on cb21c30, and whether it clears 351 has not been tried.
The top was therefore not routed in this session.

=========================  ================  ====================
figure                     cb21c30           this rebuild
=========================  ================  ====================
size check                 49,868            52,850
start utilization          52%               53%
tree stage registers       507.2 to 575.2    468.0 to 533.9
tree stage hold buffers    12,558            5,948
GRT overflow               163               351
GRT registers              549.1 to 642.5    498.8 to 726.3
setup after GRT repair     +1.3 ps           +2.6 ps
=========================  ================  ====================

Not run: detailed routing, the ECO rounds with their estimate, second round
and shift pass, GDS, views, the whole sign-off run, our tree check and flat
timing of this top.
