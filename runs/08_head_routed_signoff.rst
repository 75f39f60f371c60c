==========================================
mha_head: routed, and its first sign-off
==========================================

Run ``base`` of ``mha_head`` with 8 threads, from synthesis to GDS, on commit
f438df8, followed by the first whole sign-off run (``signoff run
signoff/mha_head.toml``) on that GDS. Figures are at the slow corner (SS, 0.63 V,
100 C) unless a line says otherwise.

Core sized for the scanned netlist
==================================

The earlier attempt (``mha_head_route.rst``) sized the core at 58% of the
synthesized area. The floorplan hook then swaps 11,557 flops for scan flops, which
the synthesized netlist does not contain, so placement started at 67% and the tree
and hold repair took the core to 78%. Its detailed routing still had 15,582
violations after the first pass. The floorplan step reads::

    [INFO IFP-0103] Total instances area:              5797.241 um^2
    [INFO FLW-0903] Swapped 11557 flops to scan flops
    Design area 6647 um^2 67% utilization.

The core is now sized so that the netlist being placed, the scanned one, starts at
58% (``CORE_UTILIZATION`` 50.6, the figure ``MHA_HEAD_UTILIZATION`` is checked
against). The die grew from 72.8 x 143.4 um to 77.8 x 153.5 um.

=====================  ===========  ============  ================================
stage                  area (um2)   utilization   other
=====================  ===========  ============  ================================
floorplan, scanned     6,704        59%
placement              6,947        61%
tree and hold repair   7,767        68%           5,115 hold buffers; setup +101 ps
global route                                      overflow 0; setup +62 ps
detailed route                                    0 violations after 6 iterations
final                  7,767        68%           setup +96 ps (flow's report)
=====================  ===========  ============  ================================

Detailed routing went from 13,890 violations after the first pass to 1,661, 929,
19, 3 and then 0, in 47 minutes with a peak of 16 GB. Global routing left M4 at 9%
and M6 at 0.03% of their capacity, so the head has routing room to spare.

First sign-off run
==================

The whole run took about 18 minutes. It passed lock, design, bench, coverage
(100% of lines and branches), size (39,530 cells), structure, crossings (7 of 7),
equivalence, rtl, placement, grid, routing (0 violations), parasitics, corners,
power (8.29 mW on the workload), IR drop (0.32% against 1.0%), DRC (0 in the 36
windows that the deck ran on) and LVS. It failed four checks::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0], scan_out[1], scan_out[3]
    FAIL  slack        35 of 42 items passed
            fail hold/func/FF: -0.003162 ns (at least 0), u_s2m_fifo.g_entry[0].entry_data[140]$_DFF_P_/QN to u_s2m_fifo.g_entry[2].entry_data[140]$_DFF_P_/SI; 94 of 23287 endpoints miss
            fail removal/shift/SS: -0.053692 ns (at least 0), core_rst_n to u_core_reset.meta$_DFF_PN0_/RESETN; 4 of 152 endpoints miss
            fail hold/shift/FF: -0.037823 ns (at least 0), u_req_fifo.wr_ack$_DFF_PN0_/QN to u_req_fifo.u_sync_to_rd.meta[0]$_DFF_PN0_/D; 123 of 23346 endpoints miss
    FAIL  gatesim      0 of 22 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught

============================  ==========================  ============
figure                        sign-off                    limit
============================  ==========================  ============
setup slack, func, SS         +96.0 ps                    0
hold slack, func, FF          -3.2 ps (94 endpoints)      0
hold and removal, shift       -53.7 ps (SS)               0
core_clk mean arrival, SS     258 ps                      595 ps
clock skew at the registers   37 ps                       80 ps
utilization                   67.9%
IR drop                       0.32%                       1.0%
============================  ==========================  ============

The port buffers were taken off by setup repair's unbuffer move after the flow's
port buffering. The functional hold misses are scan links (QN straight into the
next SI) that lost 2 to 5 ps between the tree step's estimate and extraction. The
shift misses are the ones the flow never sees, because its SDC gives the reset ports
and the core_clk to head_clk flops no hold check: in shift the tester drives the
resets straight into the flops and one test clock drives both trees. The gate-level
runs and the surviving mutants are bench matters and have their own record.

Fix
===

The three timing and electrical misses go to an ECO on the routed database
(``flow/scripts/head_eco.tcl``, ``make head-eco``, variant ``eco``). It reads the
shift mode's constraints, whose hold checks contain every same-clock check of the
functional mode plus the shift-only ones, puts a BUFx2 on every signal port that
meets logic directly, repairs hold at both corners with a 6 ps margin, and routes
again. A first version took the wires off the nets of new and moved cells only;
its detailed routing stopped on an untouched flop::

    [ERROR DRT-1231] Pin u_s2m_fifo.g_entry\[4\].entry_data\[47\]$_DFF_P_/SE does not have access point

That version had also buffered ``scan_en``, whose SE fan-out is a constant in every
mode. The ECO now leaves ``scan_en`` and ``test_mode`` alone and takes the wires off
every signal net, so the router follows the new global route throughout.

ECO rounds
==========

The first round (variant ``eco``, script of commit 68acb74) buffered four ports,
added 84 hold buffers and routed every signal net again, in 51 minutes with a
peak of 17 GB, with no router violation. Its whole sign-off run (commit 8c1984c)
passed electrical, gatesim and mutants and every other check but two::

    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.003326 ns (at least 0), u_s2m_fifo.g_entry[0].entry_data[167]$_DFF_P_/QN to u_s2m_fifo.g_entry[2].entry_data[167]$_DFF_P_/SI; 99 of 23287 endpoints miss
            fail hold/shift/FF: -0.003326 ns (at least 0), ... ; 99 of 23346 endpoints miss
    FAIL  record       (no runs/signoff.csv)

The shift mode's reset removal and synchronizer hold misses were gone. The scan
links that still missed sit behind clock gates: the launching and capturing flops
hang on different gates, about 25 ps apart. A second round that read the shift
constraints inserted 228 buffers but left exactly these links alone, because in
shift ``scan_en`` holds every gate's SE at 1 and OpenSTA then passes no clock edge
through the gate, so those flops were untimed in that session. It was stopped.

The second round (variant ``eco2``) now reads the functional constraints and the
sign-off's own extraction of the first round (``signoff run -D variant=eco --only
parasitics``), which gives the vias their resistance. That session then read the
same -3.33 ps on the same link as the sign-off. It inserted 318 hold buffers at a
1 ps margin, left every existing cell in place and routed the 644 nets on new
cells again, with no router violation, in about 35 minutes on a loaded machine.

=====================  ===============  ==================  ==================
figure                 base             eco                 eco2
=====================  ===============  ==================  ==================
hold buffers added     5,115            84                  318
ports buffered                          4                   4 (reset ports and
                                                            two scan outputs)
worst hold, sign-off   -53.7 ps         -3.3 ps             +0.8 ps (FF)
router violations      0                0                   0
=====================  ===============  ==================  ==================

A margin of 6 ps in the functional mode would have put a buffer on most of the
7,000 scan links that lie within 5 ps of zero and taken the hold buffers past 8% of
the cell area, so flat timing at the top, which reads a block's hold 4 to 6 ps
worse than the block alone, can still find misses on these links.

Not checked
===========

The rounds were run once each, in the order above, so a rebuild from the committed
scripts repeats the second round's script but not the stopped shift-mode attempt.
The first round's database was made by the script of commit 68acb74, which let
detailed placement move any cell; the committed script holds existing cells in
place, so a rebuild of that round will differ in placement detail.


Last sign-off run
=================

The whole run on ``eco2`` (commit ab7af6d, with the bench of commit 9009956) took
about 30 minutes on a loaded machine and recorded ``runs/signoff.csv``::

    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row mha_head:slack: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row mha_head:record: remove the row
    SIGNOFF FAIL mha_head (not signed off): 25 passed; failed: slack, record

Every timing item passed (setup +96.6 ps, hold +0.8 ps at FF, +8.6 ps in shift at
SS), as did gatesim (22 of 22), mutants (90% and 85%), DRC, LVS, routing, power
(8.41 mW) and IR drop (0.32%). Both rows are removed from the pending list.
Our own cell check on the same database: 5,517 hold buffers (5.34% of the cell
area), 6.0% SLVT cells, 68.3% utilization.

Whole run without pending rows
==============================

The same database was run whole again on commit c72c739, with the pending list
that no longer names the head (6 threads, 31 minutes, beside other runs)::

    PASS  slack        42 of 42 items passed, 204 s
    PASS  drc          3 of 3 items passed, 1665 s
    PASS  mutants      2 of 2 items passed, 1868 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mha_head: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures equal the recorded ones: setup +96.6 ps, hold +0.8 ps, 8.41 mW, 39,530
synthesized cells, 7,750.9 um2 of cells in a die of 11,952 um2.

Rebuilt on the guarded RTL
==========================

The assertion guards of commit 1801513 change the head's synthesized netlist
(39,270 cells against 39,530), so the head was built again from synthesis with the
same flow files (``make head-views head-route-report NUM_CORES=5``, beside the top's
runs): detailed route in 1 h 38 min to 0 violations, the two ECO rounds (79 and
225 hold buffers), the views, and then ``make signoff-head`` on commit 9e0145e,
whose head RTL is that of 1801513::

    PASS  slack        42 of 42 items passed, 237 s
    PASS  gatesim      22 of 22 items passed, 985 s
    PASS  drc          3 of 3 items passed, 1039 s
    PASS  mutants      2 of 2 items passed, 1106 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mha_head: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

===========================  ================  ================
figure                       c72c739           rebuilt
===========================  ================  ================
synthesized cells            39,530            39,270
setup, func SS               +96.6 ps          +87.5 ps
hold, func FF                +0.8 ps           +0.9 ps
hold, shift SS               +8.6 ps           +7.3 ps
power, workload              8.41 mW           8.46 mW
static drop, VDD and VSS     0.32%             0.21%, 0.22%
mutants                      90%, 85%          90%, 90%
hold buffers                 5.34%             6.33% (6,692)
SLVT cells                   6.0%              6.4%
utilization, routed          68.3%             69.1%
core_clk tree, latest, skew  222.8, 33.8 ps     232.3, 40.2 ps
head_clk tree, latest, skew  223.8, 33.2 ps     225.4, 36.5 ps
===========================  ================  ================

The whole run's figures stay within 2% of ``runs/signoff.csv``, so its record check
passes and the file was not written again. Our own checks passed on the same
database: floorplan, tree, cells, the shift simulation through all four chains
(256 bits each, no error) and the reset check. The LEF abstract of the rebuilt
head differs from the previous one, and the top of ``14_top_routed_grid.rst`` was
built with the previous head's views.
