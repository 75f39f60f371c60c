==========================================
mha_top: from placement to global route
==========================================

These are runs ``base`` of ``mha_top`` with 4 threads, on the top RTL of commit
230da1c. That RTL still lacks the pipeline stage between the MC response and the
write buffer. The top was synthesized against the head's views (65,007 instances,
of which 4 heads and 14 SRAMs). Slack is at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner (FF, 0.77 V, 25 C), from the flow's own timer on both
corners with placement parasitics.

The first placement used the head's views from its clock-tree database
(``build/views/mha_head_cts``), because the routed head's views had not been
delivered yet. The later ones used the routed head's views in
``build/views/mha_head``. Synthesis hashes only the head's pins, so a change of the
head's views reruns the top from its floorplan.

Buffer macros on the grid
=========================

``place_macro`` snaps a macro's origin to the track grid of its pins. It had moved
the write buffer macros, which are flush with the core's top edge, 0.018 um up and
out of the core. The floorplan script now moves the request inward by the overshoot
until the snapped macro lies inside the core, which took one to three requests. The
four buffer macros now end at y = 283.200 um, one pin track under the core's top
edge at 283.230 um, and the east bank ends exactly on the core's east edge. Our
floorplan check passed all 22 items on each placed database::

    PASS  macro_legal: 0 faults
    check_floorplan: 22 checks, 0 failed

Congestion over the regfile columns
===================================

Each global placement stopped short of its congestion target (weighted routing
congestion 1.27 to 1.29). Global routing of the first placed database, without the
tree and with the stage's repairs skipped, did not converge::

    extra iteration 5:  7,001 gcells, overflow 13,817
    extra iteration 10: 6,692 gcells, overflow 14,750

Every overflowing gcell lay over one of the four columns of hazard and sharer
regfiles, and 99% of the overflow was horizontal. A regfile blocks M1 to M4, so M6
is the only horizontal layer over a column, at 6 tracks a gcell. The pipeline's
logic does not fit the 40 um between the hazard columns and spreads to both sides,
so its traffic crosses the columns. The excess was about 500 wires over the west
sharer column, 200 over each hazard column and 130 over the east sharer column.

The two macros of each column now stand apart, and the passage between them carries
M2, M4 and M6 across the column. A soft blockage keeps the placer out of it. The
passage takes what the strip leaves beyond 15 um above and below a sharer column,
up to 30 um. Global routing also derates M6 by 15% instead of the platform's 25%,
since M6 has no pins.

=============================================  ===============  ===============
global route without the tree                  iteration 5      iteration 10
=============================================  ===============  ===============
columns of two abutted macros                  13,817           14,750
20 um passage                                  5,725            4,607
28.5 um passage, M6 derated by 15%             2,149            836
=============================================  ===============  ===============

The last run fell to 345 after 15 extra iterations (323 gcells), again all over the
columns, and was stopped there, so whether it reaches zero is open. The plan's floorplan section still describes abutted columns 56 and
67.2 um tall.

Hold of the test controls
=========================

The clock tree step with the 20 um passage stopped in its hold repair::

    worst slack min -513.80
    [INFO RSZ-0046] Found 6052 endpoints with hold violations.
            0 |  ... | -513.796 | -205954.328 | u_mc_port0.mc_req_data[124]$_SDFF_PN0_/SE

``scan_en`` and ``test_mode`` carry one input delay under each clock. A head clock
reaches no register of the top, so its delay counts from the clock's source, and it
was timed into ``core_clk`` registers that the tree clocks about 500 ps later. The
flow's SDC now checks their hold only within each clock. On the same tree this
left -7.4 ps at the worst SE pin, and the worst hold moved to the MC response
inputs (-49 ps).

Clock tree and repair
=====================

The tree is a BUFx12 SLVT tree on the M5 wire estimate. The 24 SRAM clock pins are
taken off the tree builder's macro tree and hung on the nearest register leaf, up to
30 um from its driver at the buffer banks. The heads stay on the macro tree, which
balances each head's clock pin plus the insertion that its timing view gives
against the register tree. The figures below are the mean of early and late
arrival at the slow corner, on placement parasitics, for the 28.5 um passage.

==============================  ==============================  ======================
sinks                           core_clk arrival                limit
==============================  ==============================  ======================
top registers (13,879)          502 to 548 ps (2% to 98%),      skew 80 ps at the top
                                mean 526, max 562
SRAM clock pins (14)            550 to 567 ps
heads' registers                head pin 240 ps plus 184 to     skew 100 ps across
                                228 ps inside, 424 to 468 ps    hierarchy
longest insertion               567 ps                          595 ps
==============================  ==============================  ======================

The top's own sinks spread over 65 ps without a few early outliers (the earliest
top register sits at 255 ps). The heads' registers arrive about 80 ps ahead of the
top's, so the spread across the hierarchy is about 140 ps, over the 100 ps limit.
The tree builder leaves the register tree later than the heads, and we have not
yet found a setting that closes it.

The repair after the tree took 96 minutes. Functional hold was repaired first at
15 ps with the scan links' SI checks off (6,168 buffers, 1.2% of the area), then
setup and the scan links at 2 ps::

    final |  191 | 3338 | 245 |  35 | 271 | +0.0% | -46.580 | -9842.7 | -2984.1 | 286 | u_write_buffer.g_bank\[0\].u_high.u_macro/wd_in[190]
    worst slack max -46.98
    worst slack min 2.40

Every remaining setup miss ends at a write buffer macro's data input, on the path
that the new RTL stage removes. For one long stretch the worst path was instead
``scan_in[14]`` into head 3's ``scan_in[2]`` (-70.9 ps). That port has 800 ps
outside, while a head's link-side chain starts at a falling-edge flop and the head
grants it 500 ps. The top's SDC now gives those ports the head's 500 ps, which
the specification's port limit allows. This was changed after the run.

The global route stage with the tree was started and then stopped, because the
head's views were delivered again at 15:23 and its content stamps rightly took the
top back to its floorplan.

Results
=======

=======================  ==============  ==============  ==============
figure                   abutted         20 um passage   28.5 um passage
                         columns
=======================  ==============  ==============  ==============
head views               clock-tree      routed          routed
                         estimates
placed instances         85,592          85,506          85,692
core utilization         53.1%           53.1%           53.1%
floorplan check          22 of 22        22 of 22        22 of 22
setup after the tree     not run         -191 ps,        -47 ps, TNS
                                         before repair   -3,279 ps
hold after the tree      not run         -514 ps         +2.4 ps
global route overflow    14,750, rising  4,607, falling  345, falling
=======================  ==============  ==============  ==============

Detailed routing was not started. Overflow had not reached zero, and setup still
missed by 47 ps on the write buffer path.

The new top RTL (commit e765a1e, with the stage on the MC response path) landed
while these runs went on. ``make top-place`` took it with no change to the flow:
synthesis gave 54,500 instances, the die became 451.955 x 283.282 um and the
floorplan placed every macro, with a 27.5 um passage and the buffer macros 0.058 um
under the core's top edge. On that floorplan database all macro items of our check
passed (``macro_legal``, ``head_row``, ``macro_orientation``, ``bank_pairs``,
``m7_reservation``). The run was stopped in global placement for lack of time.

Not checked
===========

Global routing with the tree, detailed routing, the M7 reservation check on real
signal wires (it was seen to fail once, on a database with a wrong-way M7 wire over
a reserved track), the GDS merge with the head's GDS, the top's hand-off views and
the routed picture were not run, nor the sign-off. The recipes for them are
written but unrun. The kit has no antenna rules, so the antenna repair after global
routing has nothing to find. The skew across the hierarchy misses its limit. The
second delivery of the head's views and the new top RTL are in none of the figures
above the last paragraph.
