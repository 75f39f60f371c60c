=================================================
Top clock at global route against the routed top
=================================================

The routed top of cb21c30 (run record 17) puts its ``core_clk`` registers at 546.1
to 635.5 ps on extraction, while the README gives 499.5 to 557.8 ps for the top's
tree at global route. We traced the clock net by net from the global-route
estimate to the extraction to find where the extra 50 to 80 ps comes from. It does
not come from routing. The two figures belong to two builds, and on the build of
cb21c30 the routed clock times within a few ps of its own global-route estimate.

How it was measured
===================

Every session read the slow corner's libraries as the flow does, with the head's
Liberty view that the build used (``mha_head_cts``), in ``openroad -threads 2``:

- global route: ``5_1_grt.odb`` and ``5_1_grt.sdc`` of ``base``, the platform's
  layer RC (``setRC.tcl``, as the flow's global-route stage reads it), then
  ``top_clock_move.tcl`` as the detailed-route stage runs it, then
  ``estimate_parasitics -global_routing``;
- routed: ``6_final.odb`` with ``6_final.spef`` (the flow's extraction with the
  kit's RCX rules), for ``base`` and for ``eco``.

The register windows are the flow's own report (``top_clock_arrivals``, the midpoint
of early and late arrival). The stage figures below are late arrivals with the
constraints' 5% derate, so they read higher than the windows. Wire lengths come from
``report_wire_length`` and the DEF, R and C totals from the estimate's SPEF
(``-spef_file``) and ``6_final.spef``. The scripts and their outputs stayed in the
scratch folder. The files of the clock move, split and report have not changed since
cb21c30.

The sessions reproduce the build's figures::

    global route, after the move
    [INFO FLW-0940] core_clk at the slow corner: 13973 registers from 549.1 to 641.7 ps, mean 572.7 ps
    base, routed
    [INFO FLW-0940] core_clk at the slow corner: 13973 registers from 546.1 to 634.4 ps, mean 572.2 ps
    eco, routed
    [INFO FLW-0940] core_clk at the slow corner: 13973 registers from 546.1 to 635.5 ps, mean 572.8 ps

The ``eco`` window is the one that ``check_tree.tcl`` gives for the top's registers.

Global route against extraction
===============================

===============================  ==============  ==============  ==============
figure (cb21c30)                 global route    base, routed    eco, routed
===============================  ==============  ==============  ==============
top registers                    549.1 to 641.7  546.1 to 634.4  546.1 to 635.5
spread                           92.6 ps         88.3 ps         89.4 ps
mean                             572.7 ps        572.2 ps        572.8 ps
routed minus estimate, per                       -19.5 to +12.3  -19.5 to +12.4
register (late arrival)
5% to 95% of registers                           -11.0 to +8.9   -10.0 to +9.2
===============================  ==============  ==============  ==============

The latest register, ``g_dispatch[0].u_s2m_dispatch.beat_tag[2]``, stage by stage
(late arrival at each stage's load pin, and the wire of the stage):

============================================  ============  ============  ===============
stage (net)                                   estimate, ps  routed, ps    wire, est./rt.
============================================  ============  ============  ===============
``core_clk`` port to ``core_clk_head_pad_1``   27.9          26.7          27.9 / 26.7
ten delay buffers (BUFx4, BUFx12)             264.9         260.4         0.1 to 0.2 each
``core_clk_head_pad_0`` (110 um, M5 and M6)   313.6         309.1         24.3 / 24.6
``clknet_0_core_clk``                         360.6         353.1         8.1 / 4.4
``clknet_1_1_0_core_clk``                     398.9         390.4         4.7 / 4.1
``clknet_leaf_3_core_clk``                    437.0         427.2         6.6 / 4.4
``clksplit_0`` (split buffer)                 469.4         458.5         2.9 / 2.4
gate delay buffer, ICG                        496.8         484.9         0.6 / 0.1
``beat_clk`` tree, two levels                 587.8         578.7         1.6 / 1.2
``clksplit_6`` (154 um routed, 87 ps slew)    645.4         637.9         24.9 / 25.3
leaf, register ``CLK``                        683.8         675.9         1.7 / 1.1
============================================  ============  ============  ===============

The routed path is 7.9 ps earlier, and no stage is more than 4 ps apart. The
earliest register, ``g_dispatch[0].u_s2m_dispatch.bicf_count[2]``, reads 587.4
against 581.0 ps, ``u_pipe.p3_sharer_hit[3]`` 584.5 against 584.8 ps, and the
largest increase, ``u_mc_port1.request_data_n[451]`` (+12.3 ps), builds up by 1 to
4 ps a level under ``clknet_0_core_clk_regs``, where the routed nets carry 1 to
4 fF more than their estimate.

The candidates:

==================================  ===============================================
candidate                           finding
==================================  ===============================================
detours of the detailed router      none: no clock net is routed more than 10% (and
                                    2 um) longer than its global route; the 984
                                    nets that the report lists have 21.1 mm of wire
                                    against 29.5 mm of global routes
clock wires on M2 to M4             the global router keeps M5 to M7 only for the
                                    259 listed nets that drive clock buffers (none
                                    of 9,455 um on M2 to M4; routed 438 of 7,803 um,
                                    at their pins); the 725 nets into registers and
                                    SRAM pins route on M2 and M3 at both routers,
                                    92% of their global routes and 88% of their wire
via resistance                      in the estimate (the platform's via values): the
                                    extraction's R totals over the clock nets are
                                    20.5% below the estimate's
layer RC against extraction         C over the 1,807 clock nets 7,613 fF estimated,
                                    7,302 fF extracted (-4.1%); register leaves
                                    -10.0%, the upper tree's nets -1.0%
the clock move's nets               wire within 1.5 ps and slew within 5 ps of the
                                    estimate on all nine moved nets
the ECO round's cells               0.0 ps at the earliest register, +1.1 ps at the
                                    latest, +0.6 ps on the mean
SRAM clock pins                     -5.7 to +6.5 ps
heads' ``core_clk`` pins            -12.5 to +3.7 ps
==================================  ===============================================

Cause
=====

The 499.5 to 557.8 ps is the global route of 239a477, whose tree was built on the
signed head's views. The top of cb21c30 was built on the head's clock-tree views
(``HEAD_BUILD_VIEWS``, run record 16), and its tree was already late at global
route (549.1 to 641.7 ps). The clock-tree stage delays the top's tree until its
mean meets the latest head pin plus the middle of that head's insertion as its
view gives it::

    [INFO FLW-0926] core_clk: top registers at 346.9 ps on average, head insertion 210.4 to 295.1 ps, head pins aimed at 94.2 ps
    [INFO FLW-0929] core_clk: latest head pin at 275.5 ps, 11 delay buffers on the port's net, top registers now at 530.5 ps on average, head pins aimed at 277.8 ps

The clock-tree view's middle (252.8 ps) stands 41 ps above the signed view's
(211.5 ps), so every top register, SRAM pin and gate came out about 41 ps later.
The check across the hierarchy then reads the signed head, whose registers come
41 ps earlier than the tree expected, which adds to the 195.1 ps.

The spread over 80 ps is also there at global route. It comes from the clock
split (``CLOCK_SPLIT_SPAN``), which adds a buffer on four long nets at global
route, after the gate balance of the clock-tree stage has closed. The registers
behind the eight split buffers come last (late arrivals scaled to the flow's mean):

=====================================  ==========  ======================  ======================
registers                              count       global route            base, routed
=====================================  ==========  ======================  ======================
behind a split buffer                  949         579.9 to 641.8          571.6 to 634.4
all others                             13,024      548.4 to 613.0 (64.6)   545.4 to 609.4 (64.0)
=====================================  ==========  ======================  ======================

The latest of them hang on ``clksplit_4`` and ``clksplit_6`` in the S2M dispatch's
beat clock of ``g_dispatch[0]`` (611.8 to 634.4 ps routed), and 570 registers on
the two splits of ``clknet_leaf_3_core_clk`` run 571.6 to 604.5 ps.

Fix
===

No routing rule or RC calibration is needed, since the estimate already follows
the extraction to within -20 and +12 ps at every register. We propose two changes:

1. The top that is signed is placed, clocked and routed on the signed head's
   views (the make default, without ``HEAD_BUILD_VIEWS``). On 239a477 this tree read
   499.5 to 557.8 ps at global route.
2. The long clock nets are split in the clock-tree stage, ahead of
   ``top_gate_balance.tcl`` in ``top_cts_post.tcl``, so that the gate balance and
   the head balance time the split buffers. Without the split's offset the top's
   registers spread 64 ps on cb21c30.

With both, the window that we expect on the routed top:

=====================================  =====================  ==========
sinks                                  expected, routed       limit
=====================================  =====================  ==========
top registers                          about 490 to 570 ps    595 ps
top skew                               about 60 to 75 ps      80 ps
SRAM clock pins                        about 535 to 580 ps    595 ps
heads' ``core_clk`` pins               about 280 to 290 ps    300 ps
heads' registers (pin plus 192.1 to    about 472 to 522 ps
232.3 ps in the signed head)
across the hierarchy                   about 80 to 98 ps      100 ps
=====================================  =====================  ==========

The pins are aimed at the top's mean less the signed head's middle (about 308 ps),
capped at ``HEAD_PIN_LATENCY_LIMIT`` (290 ps). The hierarchy has the least margin:
it holds only while the earliest head pin routes at 280 ps or later, and on
cb21c30 the earliest pin routed 10.8 ps before its aim.

What was not run
================

Neither change was built: a clock-tree stage and global route of the top take
more than an hour here, so the expected window is an estimate from the figures
above, not a measurement. The fast corner was not compared. The extraction's SPEF
gives C in pF to three decimals, so each routed net's C is known to 0.5 fF, and
the sums are unaffected. ``report_wire_length`` listed 984 of the 1,808 clock nets,
so the other nets' wire comes from the DEF alone. The only flow file changed is the
comment on ``MIN_CLK_ROUTING_LAYER`` in the top's ``config.mk``, which now says
that the range holds only for nets that drive clock buffers.
