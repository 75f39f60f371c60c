=================================================
mha_top: write-buffer path, clock tree and grid
=================================================

The routed top of the previous record was not kept, so the top was built again
from synthesis, with three changes made for what that record found: each
write-buffer bank now takes its write data from a candidate line of its own, the
tree step delays ``cfg_clk`` at its root to ``core_clk``'s mean, and gate moves
are limited to 30 um. The head was rebuilt beside it (8 threads, the flow files
of commit d37a4fa, its RTL unchanged since its sign-off), and until its ECO
rounds had run the top used views of the head's clock-tree database
(``make head-views-cts``), which are estimates. Figures are at the slow corner
(SS, 0.63 V, 100 C) unless a line says otherwise. No run here went past global
routing.

Write-buffer path
=================

The routed top's worst setup path ran from ``u_mc_port1.spill_valid`` through the
four-head rotation and the 512-bit choice of the assembled line into the buffer
macros' write data. A bank writes an assembled line only when its bank is free,
and then every line for that bank is ready, so the bank's own first line in turn
is the chosen one. Each bank now selects that line without looking at the spill
or the read (``rtl/top/mha_write_buffer.sv``), and the spill reaches the macro
through one multiplexer. An assertion compares the bank's line with the chosen one
whenever the bank writes an assembled line, and it held in every bench run.

==============================  ===================  ===================
figure                          before (e765a1e)     after (3efe20c)
==============================  ===================  ===================
synthesized cells, all          54,482               56,020
without buffers and ties        49,051               50,257
bench, coverage                 19 of 19, pass       19 of 19, pass
mutants                         26/30, 18/20         26/30, 18/20
==============================  ===================  ===================

After placement (``make top-place-report``, ideal clocks, placement parasitics)
the top's own paths meet 1.25 ns with WNS 0.0 ps, and the worst path into a buffer
macro now starts at ``g_assembly[3].u_write_assembly.line_done`` with 85.1 ps to
spare (``runs/mha_top_place_paths.txt``). One path through head 3 misses by
31.6 ps on the head's tree-stage views.

The clock tree, two variants
============================

The tree was built twice on the same placement: once with clock buffers every
40 um and at branch ends farther than that (``-distance_between_buffers 40
-branching_point_buffers_distance 40``, the committed flow of 182d9eb), and once
with the tree builder's own arguments, in a scratch copy. Hold-buffer shares are from
``scripts/check_cells.tcl`` on each tree database. Both then ran global routing
without repairs, and the new report after global routing
(``flow/scripts/top_grt_post.tcl``) gave each clock's register arrival on
global-route parasitics:

===============================  ======================  ======================
figure                           40 um buffer distance   tree builder's own
===============================  ======================  ======================
register tree buffers            837                     791
free registers' mean at the      607.5 ps                570.9 ps
tree
gates delayed, moved             18, 45                  7, 12
top registers after balancing    589.3 to 663.8 ps       556.9 to 621.0 ps
``cfg_clk`` delay buffers,       26, 71.9 to 604.6 ps    24, 71.9 to 563.4 ps
mean before and after
hold buffers (share of cells)    16,785 (10.19%)         13,323 (8.27%)
slack after repair (placement)   setup +1.4, hold +0.6   setup +0.1, hold +0.4
global route overflow            282                     256
``core_clk`` registers at        610.9 to 774.4 ps       583.6 to 777.9 ps
global route                     (mean 647.7)            (mean 614.6)
``cfg_clk`` registers at         623.8 to 626.1 ps       580.8 to 583.1 ps
global route
===============================  ======================  ======================

The buffer distance raised the insertion by 37 ps and left the spread at global
route at 163 ps against 194, both far from the 80 ps allowed, so it was taken out
again. The ``cfg_clk`` delay did what it was meant to: the register port's flops
now arrive within 25 ps of ``core_clk``'s mean, where they were 490 ps ahead,
which was the cause of the 400 ps of shift hold on the routed top.

Two causes stand out in the clock paths at global route. The first is the
insertion itself. Every register path starts with eight ``delaybuf`` buffers at
the root (69 to 293 ps), which the tree builder adds to balance the register tree
against its macro tree, where the heads sit with the insertion that their views
give (205 to 291 ps on the tree-stage views). The second is the spread, which
comes from leaf nets that global routing takes far past their sinks. The latest
registers (``u_mc_port1.request_data_n``) hang on
``clknet_6_63__leaf_core_clk_regs``, whose driver stands at (256.2, 202.4) um and
whose ten leaf buffers stand within x 294.7 to 300.8 and y 198.6 to 207.0 um. Its
route guides reach x 326.8 and y 172.7, mostly on M4 and M5, and the net adds
about 150 ps where its neighbours add 40::

    clkbuf_6_63__f_core_clk_regs/Y  (BUFx12, 10 loads)    53.0 fF    1793.4
    clkbuf_leaf_373_core_clk_regs/Y (BUFx12, 15 loads)    34.5 fF    1968.7  (+175.3)

Clock nets therefore route on M5 to M7 now (``MIN_CLK_ROUTING_LAYER = M5``), where
M7 carries 4% of the demand, and the tree keeps the builder's own arguments
(commit ec93027).

With the routed head's views
============================

The committed flow of commit ec93027 (the tree builder's own arguments, clock nets
on M5 to M7) then ran the tree and global route again in a scratch copy, from the
same placement, with views of the routed head after its first ECO round, which
left its tree as signed off. Those views give the head 183.8 to 228.9 ps of
``core_clk`` insertion, against 205.3 to 291.1 ps in the tree-stage views.

==================================  =================================================
figure                              result
==================================  =================================================
free registers' mean at the tree    513.0 ps
gates delayed, moved, left late     16, 10, 26 (no net early enough within 30 um)
top registers after balancing       499.1 to 563.1 ps
heads' ``core_clk`` pins            277.3 to 285.9 ps, registers inside 461.1 to
                                    514.8 ps
``cfg_clk``                         21 delay buffers, mean from 71.9 to 501.8 ps
                                    against 515.9 ps
hold buffers, SLVT, utilization     13,987 (8.65%), 8.3%, 54.2%
slack after repair (placement)      setup +5.4 ps, hold +1.0 ps
global route overflow               291 (at most 5 tracks, 125 of it on M6)
``core_clk`` registers at global    515.8 to 661.4 ps, mean 548.5 ps
route
``cfg_clk`` registers at global     516.6 to 518.8 ps
route
setup at global route, no repair    WNS -204.0 ps, TNS -20,614 ps
==================================  =================================================

With the routed head's views the register mean falls by about 60 ps, though the
root still carries eight ``delaybuf`` buffers (68 to 291 ps on the latest
path). With clock nets on M5 and above, the MC ports' leaf nets no longer
take detours, and the spread at global route falls to 145.6 ps, still almost twice
the 80 ps allowed, and the latest registers stand 66 ps past the 595 ps limit.
They are the ``beat_tag`` registers of ``g_dispatch[0]`` and ``g_dispatch[1]``,
the same gated branch as on the routed top: inside the ``beat_clk`` subtree,
``clkbuf_2_0_0`` drives eight leaf buffers on 54.4 fF, and the far one adds
115 ps::

    g_dispatch[1].u_s2m_dispatch.u_beat_gate.u_icg/GCLK                        1692.9
    clkbuf_0_g_dispatch[1].u_s2m_dispatch.beat_clk/Y     (4 loads, 13.3 fF)  1717.2
    clkbuf_2_0_0_g_dispatch[1].u_s2m_dispatch.beat_clk/Y (8 loads, 54.4 fF)  1754.5
    clkbuf_leaf_29_g_dispatch[1].u_s2m_dispatch.beat_clk/Y                  1869.5

The worst setup path at global route runs from
``g_assembly[3].u_write_assembly.line_done`` into bank 0's low macro, and most of
its 204 ps are long unrepaired wires (114 ps into ``place25322``, and an
``INVx1`` driving 17.3 fF with 278 ps of slew), which the global-route repair or
the ECO round mend. The next tree changes are for the gated subtrees: leaf nets
that span more than about 30 um need a buffer near their far sinks before the
gate balancing, and the root padding should come down by taking the heads off
the macro tree, as the SRAMs are, and hanging their pins on an early tap.

Static drop
===========

The routed top read VDD 3.531% at ``u_pipe.g_hazard[1]``'s regfile and VSS 4.411%
at ``g_hazard[3]``'s, against 2%. The grid was analysed on a copy of the placed
top with ``analyze_power_grid``, fed over the M7 pins as the sign-off feeds it,
with ``report_power`` at the typical corner and default activity (175.6 mW), the
heads at their own 8.406 mW and the regfiles at what their Liberty charges on
their clock pins (about 5.2 mW each, against the specification's 0.8 and 1.1 mW
estimates). That analysis put the worst points in the same places (3.31% and
3.26%). A regfile is 8.36 um wide, so it gets one or two of the 5.4 um M5 straps
of each supply, and the 10.752 um M7 pairs miss five of the ten regfiles for one
supply, which then runs about 5 um along M6. Rows under the write-buffer banks
also lost their vias to the macros' 2 um top and bottom halo.

=============================================  ===============  =========  ========
grid                                           regfiles VDD /   worst      tracks
                                               VSS              cell       M5 / M7
=============================================  ===============  =========  ========
committed                                      3.31% / 3.26%    3.20%      138 / 41
write-buffer halo on the sides only            3.30% / 3.23%    2.60%      138 / 41
two M5 pairs a regfile and M7 feeds            1.97% / 2.20%    2.56%      165 / 49
three M5 pairs, M7 feeds, header row ends      1.39% / 1.52%    1.34%      214 / 49
the same with feeds over each middle half      1.14% / 1.27%    1.34%      214 / 65
=============================================  ===============  =========  ========

The last grid is committed (commit 81847ad): three M5 pairs over each regfile in a
macro grid of its own, an M7 pair of the missing supply over any regfile whose
middle half has none, M5 pairs at the header copies' row ends, and halos on the
write-buffer sides only. The track counts are over the regfile row, of 2,310 M5
and 1,155 free M7 tracks. Its M7 wires pass our M7 check and both nets pass
``check_power_grid``. It has not been routed, and DRC has not run on it. The
estimate uses default activity and no tree or hold buffers, and it read VSS 26%
lower than the sign-off did on the routed top, so the margin on VSS must be
confirmed by the sign-off. The analysis was scratch work in a copy of the
database and its scripts are not in the repository, so the sign-off's ``ir`` check
on the next routed top is the measure of this grid.

Gate-level runs
===============

The top's gate-level runs failed from three of their four starts at the first
clock edge, in assertions of the heads' RTL, which gatesim simulates because the
top's netlist holds the head as a macro. Two things let those assertions judge
start values. The core side of a head takes its reset from a register with no
reset of its own, which keeps its start value until the first edge, and the async
FIFOs' handshake flops see no falling reset edge when the reset is low from time
0. A seed-1 run traced on the synthesized netlist::

    head1 u_s2m_fifo wr_rst_n=0 wr_hold=0 wr_done=0 wr_seen=0 wr_block=0 | wr_push=1 wr_bin=6 rd_bin_at_wr=13
    [1000] %Error: mha_async_fifo.sv:229: ... mha_async_fifo: push into a full FIFO

The RTL bench alone failed the same way from 35 of 61 starts. Each such assertion
now waits until its reset has been low at a clock edge (commit 1801513):

==========================================  ===============  ===============
run                                         before           after
==========================================  ===============  ===============
gatesim, synthesized netlist, 11 runs       0 of 11          11 of 11
from four starts
RTL bench from the four starts              33 of 44         44 of 44
bench, coverage, mutants of the top         pass, 26/30      pass, 26/30
==========================================  ===============  ===============

The head's synthesized netlist changes with its RTL (39,270 cells against
39,530), so the head needs a new whole sign-off run. The final-netlist half of the
top's gatesim has not run, because no routed top exists.

Not run
=======

Detailed routing, the ECO round, the sign-off run and our own checks did not run
on any database of this record, and the new grid has not been through placement
and routing in the flow.
