==================================================
mha_top: routed again, with the regfile grid
==================================================

This is the first routed top since the write buffer took its data per bank, the
tree step delayed ``cfg_clk`` to ``core_clk``'s mean and the regfile row got its
own grid. It was built from synthesis to GDS on the files of commit 5937efa (the
RTL of 1801513, whose top netlist is that of 3efe20c), with the views of the head
as routed and signed off at c72c739 (``eco2``, kept in ``build/views/mha_head_pre``
while the head was rebuilt beside it). No repair ran after the tree: the
global-route stage skips its repairs and the ECO round (``make top-eco``) has not
run. Figures are at the slow corner (SS, 0.63 V, 100 C) unless a line says
otherwise.

The stages
==========

=====================  ==========  ===========================================
stage                  threads     result
=====================  ==========  ===========================================
synthesis              8           56,020 cells
floorplan, placement   8           196 M7 supply wires, all on free tracks; 53%
                                   of the core after placement (67,259 um2)
clock tree and repair  8, 38 min   setup +11.0 ps, hold +1.2 ps (placement
                                   parasitics); 14,053 hold buffers
global route           8, 42 min   310 gcells over after 10 iterations (M6 159,
                                   M4 76, M2 48), 1,747,699 um of wire
detailed route         10, 2 h 41  0 violations, peak 26.3 GB
finish and GDS         8           GDS with the four heads merged
=====================  ==========  ===========================================

The detailed router went from 52,327 violations after its first pass to 9,280,
7,800, 355, 21 and 7, and reached 0 in its stubborn-tile passes. The routed top
has 1,180,849 vias and 21,165 um of wire on M7, and our M7 check found 6,280
signal shapes, none within 0.048 um of a reserved track.

The clock tree
==============

On placement parasitics the tree step moved 23 gates and delayed 21, which put
the top's registers between 487.1 and 562.3 ps (mean 515.9 ps). Each head's
``core_clk`` pin got one or two delay buffers and sits at 276.6 to 286.6 ps, which
puts the heads' registers at 460.4 to 515.5 ps by their views. ``cfg_clk`` got 21
delay buffers at its root, and its registers' mean went from 72.9 to 502.8 ps.

At global route the spread opens again, as in the earlier runs::

    core_clk at the slow corner: 13973 registers from 515.5 to 685.7 ps, mean 547.4 ps
    cfg_clk at the slow corner: 87 registers from 519.2 to 521.5 ps, mean 520.5 ps

The latest registers are ``g_dispatch[0].u_s2m_dispatch.beat_tag``, behind the
gate of head 0's S2M beat registers. Their clock path on global-route parasitics
shows where the time goes. Every path from the root passes eight delay buffers
that the tree builder adds to balance its register tree against the heads' clock
pins plus the heads' own insertion (about 180 ps), and inside the gated branch
one buffer drives 14 leaf buffers on a 70.1 fF net spread over about 60 by 50
um::

    clkbuf_1_1_0_g_dispatch[0].u_s2m_dispatch.beat_clk/Y  14 loads  70.1 fF   64.4 ps
    clkbuf_leaf_24_g_dispatch[0].u_s2m_dispatch.beat_clk/Y 13 loads  7.1 fF  137.9 ps

Most of the 137.9 ps is the wire to that leaf buffer. The tree builder clusters
this branch's 272 sinks with a diameter of 50 um by its own choice. A scratch
tree on the previous placement with a 20 um cluster diameter and 10 sinks a
cluster (``CTS_CLUSTER_DIAMETER``, ``CTS_CLUSTER_SIZE``) gave 482.0 to 573.3 ps
after balancing, against 499.1 to 563.1 ps with the builder's own choice, so it
was not taken. The branch's upper levels need buffering of their own, which the
next tree will try.

Timing of the routed top
========================

The flow's final report reads setup WNS -259.8 ps (TNS -41,231 ps), on its own
extraction, against -292.0 ps at global route. The worst path at global route ran
from ``g_assembly[3].u_write_assembly.line_done`` into the bank-0 low buffer macro
over long wires that no repair has touched. The worst hold in the final report is
-99.2 ps at the fast corner, from the port ``mc0_rsp_data[93]`` into
``u_mc_port0.response_data[93]``. Its clock is late by one leaf wire: the last
net (``clknet_leaf_127_core_clk_regs``, 13 loads, 40.0 fF) adds 86.3 ps and reaches
the flop with a 259 ps slew.

Sign-off checks
===============

The sign-off's checks ran on the routed ``base`` database in five groups side by
side (``signoff run signoff/mha_top.toml -D variant=base -D
head_views=build/views/mha_head_pre --only ...``, each with an output folder of its
own), from a work tree at commit 5937efa, so that they read the RTL and the
constraints that built this top. Being split, they make no whole run and give no
verdict, and the ``lock`` and ``mutants`` checks were left to CI, which passed on
2be0f42. The ``drc``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
checks had not reported when this record was written (the DRC deck had finished
87 of its windows). Results, with the pending rows that were then in force:

===========  ===========  =======================================================
check        result       figures
===========  ===========  =======================================================
design,      PASS         bench 19 of 19, coverage 100% of lines and branches
bench,
coverage
gatesim      PASS         22 of 22 items: every run from all four starts on the
                          synthesized and the final netlist. The item that failed
                          is the pending row, which no longer covered a miss
size,        PASS         power 108.4 mW on the workload (70.1 mW of it in the
structure,                macros' Liberty figures, 11.5 mW in the clock)
equiv,
crossings,
placement,
grid, lvs,
corners,
parasitics,
macros,
power
routing      PASS         0 opens, 0 shorts and 0 rule violations over 87,945
                          signal nets; the item that failed is the pending row
ir           PASS         VDD 1.15%, VSS 1.27% against 2% (3.531% and 4.411% on
                          the old grid); the item that failed is the pending row
rtl          fail         1,440 of 13,842 registers and 406 of 5,264 macro inputs
                          differ, as on the routed top of 102824b. This top is of
                          the RTL before the rtl-check fix
slack        fail 35      setup func SS -259.8 ps (988 endpoints); hold func FF
             of 48        -100.4 ps (2,190); hold shift SS -92.0 ps (384), against
                          -400.4 ps before the ``cfg_clk`` delay; output hold in
                          shift -185.1 ps at the heads' S2M ports; ``cfg_rst_n``
                          removal in shift -18.5 ps
electrical   fail 0       712 pins over the slew limit at SS (worst 0.903 ns
             of 13        against 0.32 ns), 2 over capacitance (57.2 fF against
                          46.08 fF)
===========  ===========  =======================================================

Our own checks
==============

Each ran on the routed ``base`` database:

=======================  ========  ===================================================
check                    result    figures
=======================  ========  ===================================================
``check_cells.tcl``      PASS      hold buffers 8.68% of standard-cell area (14,053),
                                   SLVT 8.3% of cells, utilization 54.2% of the core
``check_floorplan.tcl``  PASS      22 of 22
``shift_sim.sh top``     PASS      all 20 chains of the top with its heads, 256 bits
                                   each, no error
=======================  ========  ===================================================

The tree script and our flat timing then ran on the routed top with the four
heads of ``build/views/mha_head_pre`` (their netlist and SPEF), functional mode at
the fast corner and shift mode at the slow corner only. Both fail first on the
5,524 head-boundary nets whose parasitics come from one side's SPEF each, and go
on to measure:

=================================  ==================================================
figure                             routed top of 5937efa
=================================  ==================================================
``core_clk``, top registers        523.6 to 679.5 ps, skew 155.9 ps (at most 80)
``core_clk``, across the           466.2 to 679.5 ps, 213.3 ps (at most 100)
hierarchy
heads' ``core_clk`` pins           287.1 to 357.2 ps (at most 300), 218 ps inside
SRAM clock pins                    551.7 to 634.1 ps (at most 595)
``head_clk`` in every head         190.6 to 227.9 ps, skew 37.2 ps, 7.8 ps to the pin
flat hold, func, fast              ``core_clk`` -103.4 ps (3,654 endpoints), each
                                   head's ``head_clk`` -2.6 ps (10 endpoints), heads
                                   2 and 3 scan inputs -94.4 and -92.8 ps
flat hold, shift, slow             -301.3 ps (849 endpoints)
flat setup, func, fast             +81.7 ps worst
=================================  ==================================================

The shift and functional flat runs at the other corners were not made.

A stop in the flow
==================

The rtl-check fix (``13_top_rtl_check.rst``) was committed while the detailed
route ran. ``make top-final`` then found the top's RTL changed and began with
synthesis, and it was stopped after it had removed the synthesis results. The
synthesized netlist was put back from a copy taken after this run's synthesis
(the same file, 9,093,275 bytes), and the finishing and GDS steps were run as the
flow's own targets (``do-finish``, ``do-gds``) with the same settings. The routed
database itself was not touched. The next top run starts from the new RTL.
