==================================
mha_head: clock tree and routing
==================================

Run ``base`` of ``mha_head`` with 8 threads, on the head RTL with ``CREDIT_DEPTH``
at 12 and the synchronous reset of the S2M valids. Synthesis gave 39,187 cells and
5,790 um2 (11,557 scan flops after the swap). It took three attempts to reach a
routed database. Figures are at the slow corner (SS, 0.63 V, 100 C) unless a
line says otherwise, and hold is at the fast corner (FF, 0.77 V, 25 C).

Hold at 15 ps stopped the tree step
===================================

The first clock tree step repaired hold with the old 15 ps margin and scan_en
free, so every scan link (QN straight into the next SI) was held to 15 ps::

    [INFO RSZ-0046] Found 10936 endpoints with hold violations.
        final |       0 |    8840 |            0 |    +8.7% | -14.205 | -4194.415 | u_s2m_land.in_data[80]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The same step also chased one setup path it could never meet: ``scan_in[2]``
into the first flop of chain 2, a falling-edge link capture flop, had 1,200 ps of
input delay against the 1,000 ps half period (-488 ps).

We counted hold endpoints on the built tree at the fast corner for each margin:

==========  ====================  =====================  ==================
margin      LVT tree, SI / other  SLVT tree, SI / other  note
==========  ====================  =====================  ==================
0 ps        2,990 / 330           1,798 / 338
5 ps        8,120 / 352           7,283 / 358            flat-timing margin
15 ps       10,475 / 461          10,369 / 436           old setting
==========  ====================  =====================  ==================

Most scan links lie within 5 ps of zero, so the margin now differs by path.
Functional paths are repaired to 5 ps (the 4 to 6 ps that flat timing at the top
reads worse than the block alone) with the SI checks disabled by
``set_disable_timing``, and then every path, scan links included, to 2 ps. Case
analysis on ``scan_en`` does not switch the SI checks off in OpenSTA, although
their Liberty arcs carry ``when`` conditions on SE (1,800 SI endpoints either way).
The head_clk scan inputs now have 500 ps outside instead of 1,200, because the
chains start with the falling-edge flops. That is the port budget that the
sign-off configuration asks for scan ports in the functional mode.

Clock tree
==========

Both trees are BUFx12 trees built on the M5 wire estimate (19 ohm/um, against
the platform's 51). The LVT tree missed the core_clk insertion limit:

===========  ==========  ======================  ======================
clock        limit       LVT BUFx12 (max/skew)   SLVT BUFx12 (max/skew)
===========  ==========  ======================  ======================
core_clk     250 ps      323 / 31 ps             301 / 46 ps
head_clk     400 ps      326 / 45 ps             300 / 54 ps
===========  ==========  ======================  ======================

These latencies include the SDC's BUFx2 driver on the clock port, about 55 ps
with a 120 ps slew into the root buffer. At the top the head's clock pins are
driven by the top's own tree and the timing views leave the driver out, so the
head's insertion is measured from the pins with undriven inputs
(``scripts/check_head_tree.tcl``). We took the SLVT tree.

Global route stopped twice
==========================

With the tree built and hold repaired (1,236 functional and 5,409 scan-link
buffers, 484 um2, 6.2% of the standard-cell area, 78.3% of the core), global
routing converged with no overflow after 11 extra iterations. Its own repair
then added hold buffers, and the incremental route after it stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (114, 238) usage=65535 limit=3300

We took the non-default rules off the tree's root nets after the tree step, and
the rerun stopped in the same place without the NDR warning (``(114, 239)``, the
top row of gcells under the north pins). The usage of 65535 is an unsigned
underflow in the router. The flow now skips the global-route stage's repairs
(``SKIP_INCREMENTAL_REPAIR = 1``). Before the failure those repairs had found no
setup violation and 462 scan links under the 2 ps margin, the worst at -2.9 ps
by the global-route parasitics (an SI of ``u_rwd_fifo``).

Results
=======

Setup and hold below come from the flow's own timer on both corners (placement
parasitics after the tree, global-route parasitics after global routing).
Insertion excludes nothing here, so it carries the port driver.

===================  ==========  ===========  ===========  ==========  =========  =================
stage                cells       area (um2)   core util    setup WNS   hold WNS   other
===================  ==========  ===========  ===========  ==========  =========  =================
synthesis            39,187      5,790                                            scan flops 11,557
placement            40,230      6,889        69.0%                               supplies 0 open
clock tree, repair   49,474      7,811        78.3%        +74 ps      +1.6 ps    hold buffers 6.2%
global route         49,936                                +42 ps      -2.9 ps    overflow 0
===================  ==========  ===========  ===========  ==========  =========  =================

The global-route row is the attempt that stopped at GRT-0228, after its hold
repair. The routed database comes from the rerun with the stage's repairs
skipped, whose detailed routing left 15,582 violations after its first pass
and was still running when this record was written.

Not checked
===========

Detailed routing had not finished, so the DRC count, the extracted timing per
mode and corner, the insertion and skew from the pins (``scripts/check_head_tree.tcl``),
the hand-off views and the sign-off run are still open. Hold of the scan links
after routing rests on the 2 ps margin from the tree step alone, with 462 links
under it at global route. Power and IR drop were not looked at.
