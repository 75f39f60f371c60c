============================================
mha_top: detailed route, GDS and sign-off
============================================

These runs take ``mha_top`` from its global route (``5_1_grt.odb`` of commit
4568816, the flow files of commit 102824b) through detailed routing, the flow's
final report and GDS, the views, the whole sign-off run and our own checks, with
the routed head's views (``eco2``). No repair ran after the tree: the global-route
stage skips its repairs (``SKIP_INCREMENTAL_REPAIR``) and the ECO round
(``make top-eco``) has not run, so this is the routed top as the flow leaves it
(variant ``base``). Figures are at the slow corner (SS, 0.63 V, 100 C) unless a
line says otherwise; hold is worst at the fast corner (FF, 0.77 V, 25 C).

Detailed route
==============

``make top-route NUM_CORES=12`` routed the top in 2 h 02 min (21 h of CPU), with a
peak of 26.0 GB. The 116 edges that global routing left over cleared in the
first passes:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          52,854      33
1          10,499      40
2          8,748       25
3          354         11
4          34          3
5          17          1
6          17          1
7 to end   0           7
=========  ==========  =======

The first pass's violations were mostly on M2 (12,631 end-of-line keep-outs,
5,397 shorts, 5,588 rechecks). The routed top has 1,543,037 um of wire and
1,178,746 vias, 21,832 um of it on M7, and our M7 check found 7,053 M7 signal
shapes, none within 0.048 um of a reserved track. ``make top-final`` then wrote
the final report and the GDS with the four heads' GDS merged.

Timing of the routed top
========================

The flow's final report, on its own extraction, reads setup WNS -315.6 ps (TNS
-217,015 ps) and hold -105.6 ps, against -218.8 ps and -86.8 ps on the global
route's parasitics. Both worst paths are the ones that global routing showed.

The setup path runs from ``u_mc_port1.spill_valid`` through ten logic levels to
the write data of the bank-1 low buffer macro. Three of its nets are long wires
with weak drivers that no repair has touched: 102 ps of wire (314 ps of slew)
into the write-data mux, 139 ps (432 ps) behind a ``BUFx3``, and 54 ps into the
macro pin::

    place26755/Y (BUFx5, 57 loads)      61.75 fF  -> 102.22 ps wire  -> _57122_/A2
    place26188/Y (BUFx3)                44.46 fF  -> 138.88 ps wire  -> _57126_/A2
    data arrival 2034.19 ps, required 1718.55 ps: slack -315.64 ps

The hold path is a scan link from ``g_dispatch[1].u_s2m_dispatch.data_n[37]`` to
``g_dispatch[0].u_s2m_dispatch.beat_tag[15]``. Its capture clock arrives 158 ps
after the launch clock at the fast corner, and 118 ps of that is one clock wire:
``clkbuf_2_0_0_g_dispatch[0].u_s2m_dispatch.beat_clk`` (at x 252.8, y 227.3 um)
drives five leaf buffers and a dummy load within 23 um and a sixth leaf buffer,
``clkbuf_leaf_30_..._beat_clk``, at x 184.8, y 183.9 um, 111 um away by Manhattan
distance, with no buffer between::

    clkbuf_2_0_0_g_dispatch[0].u_s2m_dispatch.beat_clk/Y   67.62 fF
    clkbuf_leaf_30_g_dispatch[0].u_s2m_dispatch.beat_clk/A  slew 354.34 ps, wire 118.22 ps

The tree builder placed that branch on the clock wire estimate of the tree step
(M5's resistance), where it met hold with +1.4 ps. Our own script that lists
clock latency on global-route parasitics (``report_clock_latency`` after
``estimate_parasitics -global_routing`` on ``5_1_grt.odb``) already shows it:
``core_clk`` registers from 464.0 to 689.5 ps, the latest being
``g_dispatch[0].u_s2m_dispatch.beat_tag[10]``. The spread is a global-route
figure, and global route is where a change to the tree can be judged.

Sign-off run
============

``signoff run signoff/mha_top.toml -D variant=base --record`` ran on the routed
top, with the flow files of commit 102824b and the checks of commit 8b62c1b. The
machine stopped after about two hours, while the DRC deck was in its windows and
the timing checks were still running, so the run has no verdict, its
``report.json`` and ``runs/signoff.csv`` were not written, and the checks
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``drc``, ``routing``,
``levels``, ``goals``, ``faults`` and ``record`` gave no result. What the other
checks had printed by then:

===========  ========  ==========================================================
check        result    figures
===========  ========  ==========================================================
lock, size,  PASS      bench 19 of 19 runs
design,
bench,
coverage,
mutants
structure,   PASS      ten checks that pass on the routed top, each still under
placement,             a pending row from before routing
grid,
equiv,
crossings,
parasitics,
corners,
macros,
power, lvs
rebuilt,     N/A       nothing to compare; ASAP7 has no antenna rules
frozen,
antenna
gatesim      FAIL 0    from the starts seed1, seed2 and all ones, assertions in
             of 22     the heads' RTL fire at the first clock edge (a push into a
                       full FIFO in ``u_head1.u_s2m_fifo``, accept and refuse in
                       one cycle in ``u_head0``'s credit queue); from seed3 all 11
                       runs pass on both netlists
electrical   FAIL 0    slew over the limit at 1,893 pins at SS, worst 0.797 ns
             of 13     against 0.32 ns; capacitance over at 14 pins, worst
                       33.95 fF against 23.04 fF
slack        FAIL 38   setup func SS -315.64 ps; hold func SS -74.4, TT -95.6,
             of 48     FF -107.1 ps (scan links); hold shift SS -400.4 ps
                       (``u_reg_port.request_wdata[16]``, on the short ``cfg_clk``
                       tree, into ``access_wdata[16]`` on the ``core_clk`` tree),
                       TT -318.9, FF -278.5 ps; output hold in shift -287.3 ps
                       at ``scan_out[19]``, 1,432 of 2,573 endpoints
ir           FAIL      VDD 3.531% (24.7 mV) at ``u_pipe.g_hazard[1].u_way``'s
                       macro (221.8, 268.0 um); VSS 4.411% (30.9 mV) at
                       ``g_hazard[3]``; the limit is 2%
rtl          FAIL 4    1,439 of 13,841 registers and 406 of 5,264 macro inputs
             of 6      differ; 1,397 registers unmatched by name and 42 that
                       differ, and 214 names found on one side only (131 in the
                       RTL, 83 in the netlist), among them the 2-D packed arrays
                       of ``u_snoop_table`` (``pending[1][31]`` in the netlist)
===========  ========  ==========================================================

The gatesim and rtl findings have not been traced to their cause yet.

Our own checks
==============

Each ran on the routed ``base`` variant after the sign-off run had started.

=======================  ========  ===================================================
check                    result    figures
=======================  ========  ===================================================
``check_floorplan.tcl``  PASS      22 of 22, once the placed utilization leaves
                                   fill and decap cells out (it read 93.5% with
                                   them)
``check_cells.tcl``      FAIL      hold buffers 10.05% of cell area (16,304, 1,188.6
                                   of 11,831.1 um2) against 10%; SLVT 6.6% (5,487 of
                                   82,661 cells); utilization 54.4%
``shift_sim.sh top``     PASS      20 chains through the top and its heads, 1,051 s
``check_tree.tcl``       FAIL      see below
``flat_timing.tcl``      FAIL      see below
=======================  ========  ===================================================

``check_tree.tcl`` measured the trees on the routed top with the heads' routed
netlists and SPEF. It failed on annotation first, because 5,523 nets at the head
boundary carry parasitics from one side only, and the script now goes on measuring
after that failure and still fails:

======================================  ======================  ==========
figure                                  measured                limit
======================================  ======================  ==========
``core_clk`` insertion, every register  475.5 to 669.0 ps       595 ps
skew of the top's ``core_clk`` regs     166.9 ps (502.1-669.0)  80 ps
``core_clk`` across the hierarchy       193.5 ps                100 ps
heads' ``core_clk`` pins                296.6 to 333.7 ps       300 ps
inside a head                           218.1 ps                250 ps
``head_clk_N`` registers                190.2 to 227.7 ps       80 ps skew
SRAM clock pins                         543.0 to 603.2 ps       595 ps
======================================  ======================  ==========

``flat_timing.tcl`` timed the whole hierarchy flat, with the same annotation
failure, in each mode and corner:

=====  ======  =====================================================================
mode   corner  worst misses
=====  ======  =====================================================================
func   SS      setup ``core_clk`` -315.6 ps (2,304 endpoints), ``head_clk_3`` -27.1
               ps (1); hold ``core_clk`` -80.4 ps (1,085); input hold at heads 2 and
               3 -144.4 and -140.7 ps (``scan_in[11]``, ``scan_in[15]``)
func   FF      hold ``core_clk`` -110.2 ps (3,094), ``head_clk_N`` -3.1 ps (12 a
               head); input hold at heads 1 to 3 -8.8, -92.9 and -90.9 ps
shift  SS      hold ``test_clk`` -400.4 ps (704 endpoints); setup met
shift  FF      hold -278.5 ps (1,230 endpoints); setup met
=====  ======  =====================================================================

Global route with its repairs, in a scratch copy
================================================

While detailed routing ran, the global-route stage ran again in a scratch copy of
the flow with one change, ``SKIP_INCREMENTAL_REPAIR = 0``, on the same tree
database and with 3 threads. The route itself retraced the committed run (116
edges over, 1,747,333 um). The repairs then took 3 h 12 min:

==========================  ==============================================
step                        result
==========================  ==============================================
``repair_design``           322 slew and 5 capacitance violations; 387 buffers
                            in 312 nets, 10 cells resized; 685 s
``repair_timing`` setup     734 endpoints; WNS -218.8 to -77.2 ps; 36 buffers,
                            287 cells resized, 16 removed, 7 cloned
``repair_timing`` hold      2,662 endpoints from -86.7 ps; 3,511 hold buffers
                            (19,815 in all); -7.8 ps left on 11 endpoints
stage end                   setup -73.2 ps, hold -7.8 ps (global-route
                            parasitics), overflow left in the incremental
                            routes (GRT-0115)
==========================  ==============================================

Repair at global route brings setup within 75 ps but buys hold with 3,511 more
buffers, which take the hold-buffer share from 10.05% to about 12%. Most of that
hold is the clock tree's spread on routed wires rather than short data paths, so
the tree has to be fixed before the repair is worth its buffers. The scratch run's
database was not routed further.

The tree with buffers along long wires, in a scratch copy
=========================================================

A second scratch copy rebuilt the tree with ``CTS_BUF_DISTANCE = 60``, which the
tree builder took as 22 of its wire units; its register tree came out with 769
buffers against 795. The machine stopped while its global route was in pin
access, so the experiment gave no result.

What comes next
===============

The routed top misses by what its skipped repairs leave and by its clock tree.
Before routing again:

* The tree must hold its spread on routed wires, judged at global route with the
  latency script above, before any repair buys hold with buffers. The long
  branches inside gated subtrees, and the gate moves of ``top_gate_balance.tcl``,
  are the first suspects.
* The setup path needs fewer levels between ``spill_valid`` and the buffer
  macros' write data.
* The shift-mode hold between the ``cfg_clk`` and ``core_clk`` trees and the
  static drop under the regfile row need their own fixes.
* The gatesim and rtl findings need tracing.
