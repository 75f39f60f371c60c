==================================
mha_top: global and detailed route
==================================

These runs take ``mha_top`` on the regfile-row floorplan (commit 3ac3d50) from its
clock tree (``4_cts.odb``, 82,661 cells with taps) through global and detailed
routing, with the routed head's views (``eco2``). The tree's database and every
earlier stage came from the build cache, with stamps that match the committed
files. Each global route ran on one thread (the router's overflow iterations are
serial), beside one or two other runs on the machine's 15 cores.

Global route
============

The first global route with the tree (``-congestion_iterations 50``) came down
to 198, 21 and 5 overflowing gcells after 10, 20 and 30 extra iterations and was
still running at 38 when the session stopped. Its rerun on the same files retraced
it exactly (the congestion reports after 10 and 20 iterations are equal to the
byte) until it was stopped at 28. The iterations grow longer as they go:

==========  ============  ===================
iterations  overflow      minutes for the 10
0 to 10     198           13
10 to 20    21            27
20 to 30    5             37
30 to 38    not reported  44 (for 8)
==========  ============  ===================

The last overflows sit at two spots, each one track over: in the band above head
2's core-side ports (x 244 to 255 um, y 157 to 175 um) and under the west end of
the regfile row (x 217 um, y 239 to 251 um). Over the whole top the layers are
about a quarter used.

``flow/scripts/top_grt_pre.tcl`` meant to give M6 15% of derating instead of 25%,
but it set the range after M6, which put M6 back to 25%. With the order fixed the
congestion reports came out equal to the byte again, so M6 was not what bound.

The route now stops after 20 iterations with ``-allow_congestion`` and leaves
the single-track overflows to the detailed router, whose own violation count is
the check (commit 9fd3ca3). That run ended in 54 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1918966        591006           30.80%             1 /  0 /  9
    M6             1609405        462517           28.74%             1 /  0 /  1
    Total         10833561       2720142           25.11%             2 /  0 / 10
    [INFO GRT-0018] Total wirelength: 1777884 um

Repairs and incremental routes
==============================

The flow's repair after global routing found 381 slew and 5 capacitance
violations and fixed them with 515 buffers and 26 resized cells in 22 minutes.
Its incremental route of the changed nets then ran for over an hour without
ending. Every call of ``global_route`` sets its iteration count (50 by default)
and ``-allow_congestion`` afresh, so the incremental route ran the full overflow
iterations again over the whole top, disabling the tree's non-default rules one
net after the other. That run was stopped.

A second run skipped the repairs (``SKIP_INCREMENTAL_REPAIR``), but the stage's
incremental route after power recovery stopped on the same overflow, an hour in,
with no database written::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

``flow/scripts/top_grt_pre.tcl`` now hands every ``-end_incremental`` call of the
flow five iterations and ``-allow_congestion`` (commit 5ba81e8). The first route
stops after 10 iterations, where the earlier runs had 198 gcells over by one or
two tracks, and the repairs move to the ECO round on the routed database
(``make top-eco``).

The first run with that fix showed why the incremental routes never ended. Nine
iterations into its route the router took the double spacing off one clock net
(``clknet_0_core_clk``) and ran all ten iterations again, and after those the
next net's (``delaynet_61_core_clk``)::

    [INFO GRT-0102] Start extra iteration 9/10
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk
    [INFO GRT-0102] Start extra iteration 1/10

The tree builder gives 203 clock nets such a rule (``CTS_NDR_0`` to ``CTS_NDR_94``),
and each round took about 13 minutes. ``top_grt_pre.tcl`` now takes the rules off
every net before the router starts (commit 21bb6ed). The plan asks for no rule on
the clock nets, and the detailed router then keeps them at the default spacing.

============================================  ==========================  =========================================
run                                           global route                result
============================================  ==========================  =========================================
50 iterations (two runs)                      5 gcells over after 30      stopped at 38 and at 28
20 iterations, overflow allowed, repairs      10 edges over, 54 min       incremental route not ended after 1 h
20 iterations, overflow allowed, no repairs   10 edges over, 58 min       GRT-0116 in the incremental route
10 iterations, every route allowing it        third round of iterations   stopped after 40 min
the same, clock rules taken off first         116 edges over, 24 min      EST-0005 after the antenna repair
the same, antenna repair skipped              116 edges over, 45 min      database written (4568816)
CUGR (``-use_cugr``), overflow allowed        3 min, 145,575 overflow     not used
============================================  ==========================  =========================================

With the rules off, the 10-iteration route ended in 24 minutes, and the
incremental route after power recovery passed with the overflow allowed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1941350        518531           26.71%             2 /  0 / 20
    M4             1918966        585186           30.49%             3 /  1 / 42
    M6             1609405        460797           28.63%             3 /  0 / 40
    Total         10833561       2677462           24.71%             8 /  7 / 116
    [INFO GRT-0018] Total wirelength: 1747333 um

The antenna repair that follows then dropped the global routes, and the stage
stopped on the next parasitics estimate without writing its database::

    [INFO ANT-0002] Found 0 net violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The kit has no antenna rules, so the repair is now skipped (commit 4568816).

With the antenna repair skipped, the stage wrote its database after 45 minutes
on the same 116 edges (commit 4568816). Its timing, on global-route parasitics
and without the repairs, is far from closed::

    wns max -218.82     (u_mc_port1.spill_valid to u_write_buffer.g_bank[1].u_low.u_macro)
    tns max -46341.08
    hold -86.75         (scan link g_dispatch[1].u_s2m_dispatch.data_n[37] to
                         g_dispatch[0].u_s2m_dispatch.beat_tag[15], through two hold buffers)

After the tree, on placement parasitics with its repairs, setup was +52.6 ps and
hold +1.4 ps. The ECO round's setup and hold repair has to recover this on the
routed top, and detailed routing was started on it only as this record was
written.

The CUGR router, tried once in a scratch copy of the flow with the clock rules
still on, routed the top in 3 minutes but left 53,045 nets with overflow (145,575
in all, down to -22.7 tracks at its bottleneck), so it was not taken further.

Flat timing on the tree's netlist
=================================

While the routes ran, ``scripts/flat_timing.tcl`` timed the top's netlist after
its tree (as the sign-off's early run wrote it) flat with the four routed heads
(``eco2`` netlist and SPEF), in the functional and shift modes at the fast corner.
The top's own wires had no parasitics (``ESTIMATE=1``), so the top's clock and
port figures say nothing, and both runs end in ``FAIL estimate``. Inside the heads
the figures hold, since each head carries its own extraction:

======================================  =============  ===========================
group (func, FF)                        worst hold     endpoints
======================================  =============  ===========================
``head_clk_0`` to ``head_clk_3``        -3.1 ps each   12 in each head
``core_clk`` inside the heads           met            none
======================================  =============  ===========================

The twelve misses in each head are scan links, timed in the functional mode
because the scan flop's SI arc has no condition on SE. The worst runs from
``u_s2m_link.s2m_drs_data[225]``, behind the ``u_drs_gate`` clock gate, into
``link_side_rst_n``, whose clock arrives 30 ps later on the free tree. The head alone
passed every hold check with at least +0.8 ps. The shift run had 1,564 hold misses down to
-174.7 ps, the synchronizer flops that already stand in the pending list.

ECO round
=========

The repairs that the global-route stage no longer runs, and the trim of hold
buffers that the top needs to come under 10% of its cell area, are scripted as one
round on the routed database (``make top-eco``, ``flow/scripts/top_eco.tcl``).
It lists the hold slack through each of the 16,304 hold buffers in both modes at
both corners on the sign-off's extraction, removes the buffers whose chain keeps
20 ps in every mode and corner without them, repairs slew, capacitance, setup and
hold, and routes the touched nets again. The selection and removal were tried on
the tree's database with placement parasitics: 550 buffers in 9,185 chains were
chosen and removed. That trial estimated the clock wires with the platform's
default resistance, which left older hold misses that its repair then filled, so
its counts say nothing of the routed top.

Not run
=======

Detailed routing had just started when this record was written and did not
finish. The GDS, the top's views, the ECO round, the sign-off run and our own
checks on the routed top have not run.
