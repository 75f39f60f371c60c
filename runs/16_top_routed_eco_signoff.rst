====================================================================
mha_top: clock buffers to their loads, detailed route, ECO, sign-off
====================================================================

The top of tree 2 (commit 1ad8d25, ``15_top_tree_heads_off.rst``) reached global
route with its ``core_clk`` registers at 498.1 to 596.9 ps. This run record takes it
from there to the routed, repaired top and its sign-off. Figures are at the slow
corner (SS, 0.63 V, 100 C) on the run's own parasitics unless a line says
otherwise.

The late branch
===============

The latest registers at global route were a group of ``u_mc_port1`` registers, port
registers among them (597.8 ps against a mean of 521.6 ps after the stage's
repairs). Their clock path, read on the global-route database, runs through
``clkbuf_6_63__f_core_clk_regs``, a BUFx12 of the tree builder that stood at
x = 358.5 um while its 16 leaf buffers stood together at x = 398 to 406 um: the
leaves' inputs saw 197.6 to 222.9 ps of slew and the net 58.8 to 73.4 ps of wire
delay. Its neighbour ``clkbuf_6_62__f`` stood at the same spot with its 12 leaves
41 um away (187 ps). A list of every clock net with more than 60 ps of slew at a
load (34 nets) showed the same on the SRAM clock buffers, which stood beside their
register leaf and reached the macros' clock pins through up to 66 um of wire, on
M2 and M3 near the pins (up to 156.7 ps at ``u_pipe.g_sharer[2]``'s macro), and on
the heads' ``head_clk`` pins, which the port drove with no buffer of the top
(about 93 ps). The sign-off's ``clocks`` check wants port registers within 5% of
the period of the mean arrival, and clock pins under 60 ps of slew at typical.

The move (``flow/scripts/top_clock_move.tcl``, before detailed routing)
=======================================================================

Every buffer that drives a clock net whose worst load slew exceeds
``CLOCK_MOVE_SLEW`` (60 ps at the slow corner) and whose loads' centre lies more
than ``CLOCK_MOVE_DISTANCE`` (10 um) from it moves to that centre, except the
heads' repeaters and the delay buffers at the clock ports, which stand there on
purpose. A clock port that reaches only a hardened block's pins gets a BUFx12
beside the port. Only these cells are legalized (others held, largest move
5.2 um), and only their nets are routed again globally. The first try of the step
read slews in seconds where the timer gives ps and chose every buffer of the
tree; it was stopped at once and the step now refuses more than 40 moves.

On the files of 239a477, global-route parasitics:

=====================================  ======================  =====================
                                       before                  after
=====================================  ======================  =====================
``core_clk`` registers                 499.1 to 597.8 ps       499.5 to 557.8 ps
                                       (mean 521.6 ps)         (mean 519.6 ps)
``clkbuf_6_63__f`` loads               232.2 ps, 63.8 um       39.6 ps
``clkbuf_6_62__f`` loads               191.0 ps, 41.0 um       50.0 ps
SRAM clock pins (8 buffers)            61.6 to 156.7 ps        27.2 to 47.9 ps
other moved buffers (7)                61.5 to 76.0 ps         21.5 to 61.4 ps
``cfg_clk`` registers                  503.5 to 509.4 ps       unchanged
=====================================  ======================  =====================

The latest registers are now the S2M dispatch's beat registers and two
``u_mc_port1.c_line`` bits (553.4 to 557.8 ps); the earliest are still the snoop
queue's entry 4 of queue 3 (499.5 ps).

Shift mode at global route
==========================

Read on the global-route database before the move (constraints of the shift
mode, slow corner, global-route parasitics), shift hold misses by up to 163.2 ps
on 1,401 endpoints. All but two are the heads' S2M outputs (``hN_s2m_*``): they
leave a head at about 350 ps, launched by ``head_clk``, whose pins the plan puts
at most 100 ps from the port, while the port budgets of the one test clock count
from the mean arrival of all registers (about 514 ps, set by ``core_clk``). The
other two are the removal of ``cfg_rst_n`` at ``u_cfg_reset`` (-6.9 ps). Neither
is repaired by the ECO round, which times the functional mode.

Three ways out were weighed on these figures, and none is taken yet:

- Delay ``head_clk`` at the top until the heads' ``head_clk`` registers meet the
  mean. That needs about 165 ps more at each head's pin, where the plan's
  clock-tree table allows the top at most 100 ps from port to head pin.
- Hold buffers at the top on the S2M outputs. About 165 ps on each of some 1,400
  outputs, with the platform's delay cells barred, is several buffers an output;
  the top's hold buffers already stand at 7.9% of standard-cell area against 10%.
- Budgets that count from another reference. The sign-off holds every port's
  budget to the mean arrival of its clock, and in shift the plan names one test
  clock, ``test_clk``, on every root, so the ports of a head's link side count
  from the same mean as the top's ``core_clk`` registers.

Detailed route
==============

``make top-route NUM_CORES=12`` on the files of 239a477 (the move above, then the
flow's detailed routing) routed the top in 7,861 s: 49,417 violations after the
first iteration and none after the ninth. The flow's final report on this
``base`` read setup at -63.0 ps (TNS -2,248.5 ps) on its own extraction, against
-259.8 ps on the routed top of 5937efa. At global route the hold buffers stood at
7.87% of standard-cell area (12,679 buffers, ``scripts/check_cells.tcl``'s
estimate), SLVT cells at 7.9% and utilization at 54.2%.

Extraction and the ECO round
============================

The ECO round starts from the sign-off's own extraction of ``base``
(``signoff run signoff/mha_top.toml -D variant=base --only parasitics``). It took
538 s and wrote both corners' SPEF, but its check failed: 4 of 86,267 loaded nets
read as having no or partial parasitics. They were the nets of the four
``head_clk`` port buffers, which ``top_clock_move.tcl`` had named like the buffers
themselves (``portbuf_head_clk_N``); the check then reads the net's driver as
unannotated. The round was started once more on that extraction, with the nets
renamed inside the round, and had not ended when the build folder was lost with
the machine that held it: the routed database, its extraction and the head's
views of that run no longer exist, and no ECO figure and no whole sign-off run of
this top was taken. Commit 9533772 names the nets apart when they are made
(``head_clk_N_buffered``), so that ``base`` itself passes that check and the
round needs no rename.

Both levels rebuilt side by side (commit 09a0185)
=================================================

With the build folder gone, both levels were built again from the committed files:
the head with ``make signoff-head NUM_CORES=8``, and beside it the top on the
estimated views of the head's clock-tree database (``make head-views-cts``, then
``make top-grt HEAD_BUILD_VIEWS=build/views/mha_head_cts NUM_CORES=6``), so that
the top need not wait for the head's routing.

The head came out as before. Its whole sign-off run on the rebuilt ``eco2`` gave
SIGNOFF PASS (27 passed) with the figures of its run on 9e0145e: setup +87.5 ps,
hold +0.9 ps, 8.46 mW on the workload, 0.22% of static drop; our own checks gave
the same insertion (``core_clk`` 192.1 to 232.3 ps, ``head_clk`` 189.0 to
225.4 ps), 6.33% of hold buffers, 6.4% SLVT and 69.1% utilization. Wall-clock
times on this machine, with the top's runs beside it:

=========================================  ==========
head stage (8 threads)                     time
=========================================  ==========
synthesis to detailed placement            8 min
clock tree                                 3 min
global route                               5 min
detailed route (to 0 violations)           24 min
final report and GDS                       3 min
ECO round 1 (every net routed again)       23 min
ECO round 2 (extraction, touched nets)     17 min
views, one corner a session                2 min
whole sign-off run                         14 min
=========================================  ==========

The estimated views cost the top its clock budget. The head's timing view from
its clock-tree database gives ``core_clk`` 210.4 to 295.1 ps of insertion inside
the head at the slow corner, against 187.5 to 235.5 ps in the view of the signed
head, 41 ps more in the middle; the top's tree, which balances its registers
against the middle of each head's insertion, put them later too: mean
530.5 ps after the heads were balanced (FLW 929), and 549.1 to 642.5 ps at global
route (mean 574.7 ps), against 498.1 to 596.9 ps for the same tree on the signed
views (commit 1ad8d25). The two abstracts also differ: the blockages of the
clock-tree view stand 5 nm inside those of the signed one on each side. Views
from the clock-tree database therefore serve to judge the top's floorplan and
routing early, and the top that is signed must be built on the signed head's views.

The top on those views went on to detailed routing and its ECO round, to time the
chain and to try the round on a routed top of the current files:

=====================================  ==========  ==========================================
top stage                              time        result
=====================================  ==========  ==========================================
synthesis (6 threads)                  6 min       55,523 cells
floorplan and placement (6 threads)    22 min
clock tree and repair (6 threads)      25 min      12,558 hold buffers; setup +40.3 ps,
                                                   hold +1.3 ps (placement parasitics)
global route and repair (6 threads)    27 min      163 gcells over after 10 iterations
                                                   (M6 89, M3 22); 284 buffers for slew;
                                                   setup +1.3 ps, hold -38.9 ps on 1,205
                                                   endpoints (not repaired at this stage);
                                                   ``core_clk`` registers 549.1 to 642.5 ps
clock move and detailed route          78 min      9 buffers moved, 4 port buffers; 0
(12 threads)                                       violations after 27 iterations (47,522
                                                   after the first); M7 check passed
final report (12 threads)              9 min       setup -102.4 ps (TNS -13,616.5 ps), hold
                                                   -36.3 ps (930 endpoints), flow's
                                                   extraction
=====================================  ==========  ==========================================

The move took 9 buffers, not 17 as on 239a477, and left the latest registers where
they were (549.1 to 641.7 ps): the latest are now the ``beat_tag`` registers of
``g_dispatch[0].u_s2m_dispatch``, and
``clkbuf_6_63__f`` still showed 71.6 ps of slew at its loads after its move.

The sign-off's extraction of this ``base`` took 372 s, and its parasitics check
passed (3 of 3): with the port buffers' nets named apart, every loaded net is
annotated.

The ECO round on that top
=========================

The round had never run to its end on a routed top, and it stopped twice here
before it did:

- Its ``repair_design`` stopped with RSZ-0089 (no wire resistance for any corner),
  since the round's session read the routed database without the flow's wire RC.
  It now sets the flow's own (commit 0be40c6). Before that, two scan ports whose
  buffer setup repair had taken were buffered again (``scan_in[19]``,
  ``scan_out[19]``).
- With the RC set, ``repair_design`` resized 6 cells for 89 slew violations, setup
  repair took the worst endpoint (a write-data pin of a bank-1 buffer macro) to
  +0.003 ps with 227 resized cells, 3 pin swaps and one gate clone, and hold repair
  inserted 1,889 buffers for 2,182 endpoints, to +2.0 ps. Its legalization then
  stopped (DPL-0033): it held every cell that had been there before, resized ones
  too, and 13 of those overlapped their neighbours. Resized cells now move, and
  every net whose pins differ from before the repairs is routed again, since pin
  swaps and clones change a net's pins without moving a cell (commit 1ea0375).

With both fixes the round ran to its end (``make top-eco
HEAD_BUILD_VIEWS=build/views/mha_head_cts NUM_CORES=12`` on commit 1ea0375, in
47 minutes with the sign-off's extraction of ``base``, the final report and the
GDS). It read the signed head's views, buffered the same two scan ports again,
made the same repairs (setup to +0.003 ps and 1,889 hold buffers, on the
sign-off's parasitics of the unchanged nets and estimates of the changed ones),
and routed 4,330 nets again: 12,111 violations after the first iteration and
none after the seventh; the M7 check passed (7,298 M7 signal shapes). The flow's
final report on its own extraction:

===========================  ======================  ======================
figure                       ``base``                ``eco``
===========================  ======================  ======================
setup, worst                 -102.4 ps               -250.9 ps
setup, TNS                   -13,616.5 ps            -30,495.6 ps
setup endpoints over         533                     392
hold, worst                  -36.3 ps                -32.7 ps
hold endpoints over          930                     5
standard cells               89,747                  91,674
===========================  ======================  ======================

Hold is nearly closed, but setup got worse where the round routed again. Its
worst path runs from ``u_write_buffer.head_turn[0]`` to the write data of a
bank-1 buffer macro through the round's own gate clone (``clone44471``, 285 ps of
slew at its input), a repair buffer that the new route left with 417 ps of slew
at its input (``place24767``), and 94 ps of wire into ``_60870_``: the repairs
were judged on estimates of the nets they changed, and the route laid some of
those nets far longer. A second round on the sign-off's extraction of this one,
as the head's flow has, is the next step; it has not run.

Sign-off timing of the round's result
=====================================

``signoff run signoff/mha_top.toml -D variant=eco --only slack,electrical,clocks``
(its own output folder) read the repaired top with the signed head's views, on
its own extraction. It is a partial run and gives no verdict:

======================  =====================================================
item                    figure
======================  =====================================================
setup, func, SS         -250.9 ps, 392 of 32,666 endpoints (the path above)
hold, func, FF          -0.8 ps, 1 endpoint (``u_head2/up_wdata[235]`` into
                        ``g_assembly[2].u_write_assembly``)
hold, shift, FF         -61.0 ps, 46 endpoints (``u_reg_port.request`` into
                        ``u_request_sync.meta``, ``cfg_clk`` into ``core_clk``
                        under the one test clock)
output hold, shift, SS  -204.2 ps, 1,407 of 2,573 endpoints (the heads' S2M
                        outputs, above)
removal, shift, SS      -19.1 ps, ``cfg_rst_n`` at ``u_cfg_reset``
slew, SS                95 pins over, worst 0.851 ns against 0.32 ns
capacitance, SS         8 pins over, worst 42.0 fF against 23.04 fF, on the
                        round's own repair buffers (``wire44455``)
clocks                  11 of 13 items; one clock pin over the 60 ps slew
                        limit at TT in both modes
                        (``u_mc_port0.request_data_n[104]``, 100.4 ps of
                        14,060 pins); the check took 2,473 s
======================  =====================================================
