==============================================================================
Both levels rebuilt, the ECO round's swap pass, the top's first whole sign-off
==============================================================================

The build folder was empty at the start of this run: both levels were built again
from the committed files of commit cb21c30, whose RTL, constraints and flow files
through the top's final report are those of commit 09a0185 (run record 16); only
the top's ECO round (``flow/scripts/top_eco.tcl``) and the ``make signoff`` options
changed since. Figures are at the slow corner (SS, 0.63 V, 100 C) on the run's own
parasitics unless a line says otherwise.

The chain
=========

The head and the top ran side by side, with the thread counts of run record 16 so
that each stage repeats that run's result:

- the head with ``make head-views-cts NUM_CORES=8`` (its clock-tree views for the
  top), then ``make signoff-head NUM_CORES=8 SIGNOFF_ARGS="-j 8"``;
- the top with ``make top-grt HEAD_BUILD_VIEWS=build/views/mha_head_cts
  NUM_CORES=6``, then its routed final report at 12 threads, then ``make top-eco``
  with the same ``HEAD_BUILD_VIEWS`` at 12 threads once the signed head's views
  were there.

==========================================  ==============  ==============================
step                                        wall clock      result
==========================================  ==============  ==============================
head, synthesis to its clock-tree views     11 min
head, routing, two ECO rounds, views and    1 h 36 min      SIGNOFF PASS, 27 checks; our
whole sign-off run, with our own checks                     own checks pass
top, synthesis to global route (6 threads)  69 min          as in run record 16
top, clock move, detailed route and fill    81 min          0 router violations
(12 threads)
top, final report (12 threads)              9 min           setup -102.4 ps (TNS
                                                            -13,616.5 ps), as in run
                                                            record 16
top, sign-off extraction of ``base`` and    63 min          below
the ECO round, final report and GDS
==========================================  ==============  ==============================

Every figure of the head and of the top's ``base`` that both runs report is the
same as in run record 16: the head's sign-off (setup +87.5 ps, hold +0.9 ps at FF,
8.46 mW, 0.22% of static drop), its tree (``core_clk`` 192.1 to 232.3 ps,
``head_clk`` 189.0 to 225.4 ps), its cells (6.33% hold buffers, 6.4% SLVT, 69.1%
utilization), and the top's 12,558 hold buffers at its tree, its ``core_clk``
registers at 549.1 to 642.5 ps at global route, and its final report. The top's
detailed route took 27 iterations to 0 violations again (47,522 after the first).
At these thread counts the chain repeats exactly.

The ECO round
=============

The round (commit 1deed02) differs from that of run record 16 in three ways: its
first setup repair clones no gates, a cell swapped to another threshold voltage
counts as unchanged in its legalization, and after the reroute it extracts the
routed nets with the flow's own rules and repairs setup once more by threshold
voltage swaps alone, then routes the swapped cells' nets again on the same pins.

On the sign-off's extraction of ``base`` it read setup -102.4 ps and hold -53.6 ps,
buffered the same two scan ports again (``scan_in[19]``, ``scan_out[19]``), and
``repair_design`` found 89 slew violations, resized 6 cells and inserted 35
buffers on 84 nets.
Setup repair then took 530 violating endpoints to +0.003 ps (estimated) with 224
resized cells (32 up, 192 to another threshold voltage), one buffer to split loads
and 3 pin swaps, and no clone; hold repair inserted 1,889 buffers for 2,182
endpoints, to +2.0 ps. The reroute took 3,902 nets (against 4,330 with the clone
and the swapped cells counted as moved): 12,037 violations after the first
iteration and none at the end.

The swap pass then read the routed nets on the flow's extraction:

=====================================  ==================  ==================
figure                                 before the swaps    after the swaps
=====================================  ==================  ==================
setup, worst                           -79.6 ps            +0.4 ps
setup, TNS                             -1,505.2 ps         0.0 ps
setup endpoints over                   57                  0
hold, worst                            -0.9 ps             -0.9 ps
=====================================  ==================  ==================

The pass swapped 50 cells; its own count reads 82 resized, 1 buffer and 3 pin
swaps, since the resizer's counters carry over the first repair's 32 upsizes,
1 buffer and 3 pin swaps, which its first iteration row already shows under a
move sequence of threshold voltage swaps alone. The swaps stripped the wires of
176 nets, which the router laid again (1,023 violations after the first iteration,
none at the end), and the M7 check passed (7,259 M7 signal shapes, none on a
reserved track). Without the clone the reroute left setup at -79.6 ps, against
-250.9 ps in the round of run record 16.

A weakness remains in the first repairs: the round reads the sign-off's parasitics
and estimates none, so the resizer's timer warns that it has no estimated
parasitics (EST-0027) and falls back on wire load models, which the kit's
libraries do not carry: the nets that the repairs create or change are timed
without wire, which is why the routed nets came out slower than judged. The swap pass
corrects that on the routed nets, but only as far as swaps reach.

The flow's final report of ``eco`` on its own extraction:

===========================  ======================  ======================
figure                       ``base``                ``eco``
===========================  ======================  ======================
setup, worst                 -102.4 ps               -29.1 ps
setup, TNS                   -13,616.5 ps            -32.4 ps
setup endpoints over         533                     3
hold, worst                  -36.3 ps                -32.7 ps
hold endpoints over          930                     13
standard cells               89,747                  91,674
===========================  ======================  ======================

The swap pass read +0.4 ps after its swaps, but the final report reads -29.1 ps,
on a path from ``u_mc_port0.retry_index[0]`` to ``u_mc_port0.mc_req_id[6]``
through ``wire44449``, an HB1xp67 buffer of the round's ``repair_design`` that
drives 13.7 fF at 230 ps of slew. The routing of the swapped cells' nets is not
the cause: a timer session of its own on the final netlist with the pass's own
extraction (``6_0_eco.spef``, written before the swaps) reads -29.6 ps on that
path, and the nets on it carry the same capacitance in both extractions (within
0.03 fF). The pass's figure after its swaps was therefore not timed on its own
extraction for every net: the resizer times again the nets of each cell it
swaps, and which parasitics it then used was not traced. The pass must judge
its result on its extraction, and swap again while setup still misses.

A scratch run (``make run`` of the flow in a variant of its own, outside the
build) tried that on the round's result: on the final extraction of ``eco``
(setup -29.1 ps, 3 endpoints in that session's two corners), one swap pass
swapped 11 cells, and the same extraction, read again after the swaps, gave
setup 0.0 ps and hold -1.0 ps. Since a swap changes no wire, reading the
extraction again times the swapped cells' nets on their routed wires. The round
now repeats its pass that way, up to four times while setup misses and gains,
before its incremental mode closes (``flow/scripts/top_eco.tcl``); the loop as a
whole has not run in a round. The hold miss of the flow's report (-32.7 ps at FF) runs from the
``scan_en`` port into ``u_mc_port0.request_data_n[104]``, whose clock pin sits
32.4 ps of wire from its leaf buffer at 97.6 ps of slew, as in run record 16.
The flow's own constraints time ``scan_en`` for hold (they lift its case
analysis so that the flow buffers it); both sign-off modes hold it constant, so
the sign-off does not time that path.

The round took 63 minutes from the start of the sign-off's extraction of
``base`` to the end of the GDS merge.

The sign-off
============

``signoff run signoff/mha_top.toml -D variant=eco --record -j 12`` read the
repaired top with the signed head's views, as ``make signoff-top`` runs it, in
56 minutes. It is the first whole run on a routed top of the current RTL. Its
verdict was SIGNOFF FAIL: 19 checks passed; ``drc``, ``slack``, ``clocks`` and
``electrical`` were open (their misses stood in the pending list); ``macros``
failed; and ``rtl``, ``sdc``, ``constrained``, ``exceptions``, ``levels`` and
``record`` failed only because their pending rows had nothing left under them.
Those six rows are removed, and ``macros`` has a row of its own, so the same
build would now read SIGNOFF OPEN; no run has shown that.

=====================  ===========================================================
check                  result on ``eco`` of cb21c30
=====================  ===========================================================
lock, design, bench,   pass; mutants 86.7% (26 of 30) and 90% of control (18 of
coverage, mutants      20), coverage 100% of lines and branches
size, structure,       pass; 55,505 synthesized cells by the check's count
equiv, crossings
rtl                    passes its 6 items on the routed netlist (compared with
                       ``scan_en`` and ``test_mode`` at 0), the first routed top
                       of the current RTL that it has read
placement, grid,       pass
corners, parasitics
gatesim                22 of 22
power                  141.3 mW on the workload, 104.1 mW of it in the macros
                       (Liberty only, an estimate), each head at 8.46 mW
ir                     1.28% of static drop (8.96 mV), against 2%
routing, lvs           pass (LVS traces metal and vias to the cells' pins)
sdc, constrained,      pass
exceptions, levels
goals                  pass
record                 the top's 17 figures written to ``runs/signoff.csv``
drc                    3 of 4 items; V6 spacing (45 nm) fails 2,439 times in the
                       grid's M6 to M7 vias, on the 267 windows drawn of 1,334
                       (below)
slack                  37 of 48 items (below)
clocks                 11 of 13; one clock pin at 100.42 ps of slew at TT against
                       60 ps (``u_mc_port0.request_data_n[104]``) in both modes
electrical             1 of 13; 87 pins over the slew limit at SS (worst 0.729 ns
                       against 0.32 ns), 48 at TT, 35 at FF; 9 over capacitance
                       (worst 41.1 fF against 23.04 fF at ``wire44455``, a repair
                       buffer of the round)
macros                 18 of 19; the signed head's abstract differs from the one
                       that the top was built with, the head's clock-tree views,
                       in 12 places (obstructions on the implant layers and others)
=====================  ===========================================================

Timing by mode and corner, in ps (worst, with the endpoints over):

=================  =============  =============  ==============================
mode, corner       setup          hold           other
=================  =============  =============  ==============================
func SS            -29.1 (4)      +5.3
func TT            +160.1         +3.2
func FF            +247.0         -1.0 (1)
shift SS           +1,874.0       -57.2 (11)     output hold -205.9 (1,409 of
                                                 2,573); removal -17.4 (2)
shift TT           +2,039.4       -57.6 (41)     output hold -171.2; removal
                                                 -14.6
shift FF           +2,142.3       -61.1 (46)     output hold -154.5; removal
                                                 -12.9
=================  =============  =============  ==============================

Every V6 marker is one 32 nm cut, at x = 2.21, 7.58, 12.96 um and on every
5.376 um, over the whole height of the die: the cuts of the M7 supply pairs. The
two stripes of a pair are 32 nm wide on adjacent tracks 64 nm apart, so at each
M6 crossing their cuts stand 32 nm apart across the pair, under the 45 nm rule.
The check's hint, a wider cut pitch for that connection, spaces cuts along a
stripe and cannot reach this spacing. Single stripes at half the pair pitch would
keep the M7 metal and the reserved tracks with no adjacent cuts; that change to
``flow/scripts/top_pdn.tcl`` rebuilds the top from its floorplan and has not been
made or tried.

The functional setup miss is the path of the flow's report above; three more
endpoints miss by up to 2.5 ps, the worst from ``u_mc_port1.spill_valid`` into
the bank-1 buffer macros. The functional hold miss is one endpoint from
``u_head2/up_wdata[235]`` into ``g_assembly[2]``. The shift misses are those of
run record 16: the heads' S2M outputs against the one test clock's arrival, the
register port's request into its ``core_clk`` synchronizer, and ``cfg_rst_n``'s
removal. ``runs/mha_top_worst_paths.txt`` lists the worst path of each group by
mode, corner and check (``scripts/worst_paths.py``).

Our own checks
==============

The checks of ``make signoff-top`` after the sign-off run, here run beside it on
the same build (``make top-final top-views top-route-report``, then each check's
command as the Makefile gives it):

=================================  ===========================================
check                              result
=================================  ===========================================
floorplan (``check_floorplan``)    22 of 22
cells (``check_cells``)            hold buffers 9.28% of standard-cell area
                                   (14,431 buffers, under 10%), SLVT 8.0% of
                                   cells, utilization 54.4%
shift simulation                   20 of 20 chains with the routed heads
tree (``check_tree``)              fails: ``core_clk`` top registers 546.1 to
                                   635.5 ps (89.5 ps against 80), 195.1 ps
                                   across the hierarchy against 100, SRAM clock
                                   pins 576.9 to 619.9 ps against 595; every
                                   ``head_clk`` and every head's split pass
                                   (pins at 255.7 to 280.2 ps, 228.5 ps inside);
                                   5,537 boundary nets partly without parasitics
flat timing, func, SS              fails: setup -29.1 ps (core_clk, 3
                                   endpoints) and -20.7 ps (head_clk_3, 1);
                                   hold -83.8 ps (core_clk, 791)
flat timing, func, FF              fails: hold -68.7 ps (core_clk, 1,619),
                                   -0.2 ps on each ``head_clk``; setup +82.4 ps
flat timing, shift, SS and FF      fail: hold -210.8 ps (506) and -168.1 ps
                                   (1,405); setup met
=================================  ===========================================

The flat ``core_clk`` hold misses run from the heads' outputs into the top's
registers. On the worst, ``u_head2`` ``up_reg_rdata[4]`` into
``u_reg_bus.head_rdata[68]`` at FF, the flat run gives the top's net from the
head's pin 0.6 fF and no wire delay, while a timer session with the head's
timing model and the top's extraction gives that net 62.5 ps of wire and the
path +26.2 ps of slack. Inside the head both agree (202.6 ps from the head's
clock pin to its output, against 203.2 ps in the fast model). The flat figures
of paths across the boundary lack the top side's parasitics of the boundary
nets, which is the annotation item that fails, and are not yet a measurement.

What this run decided
=====================

- The chain repeats exactly at fixed thread counts, so a stage's result can be
  reused across sessions when its inputs' content is the same.
- The swap pass closes most of what the round's reroute opens (-79.6 ps to
  -29.1 ps as signed), but judged its own result on other parasitics than its
  extraction; it now reads its extraction again after each pass and repeats
  while setup misses (not yet run in a round; one pass of it closed the signed
  top's 3 endpoints in a scratch run).
- The round's first repairs time new and changed nets without wire, which leaves
  the electrical misses on its own repair buffers; a second round on the
  sign-off's extraction of the first, as the head's flow has, is the next step.
- The grid's M7 supply pairs put V6 cuts 32 nm apart across each pair, which
  breaks the 45 nm rule; the pairs must give way to single stripes, which
  rebuilds the top from its floorplan.
- A top built on the head's clock-tree views fails the sign-off's ``macros``
  check on the abstract's differences, besides its later tree; the signed top
  must be built on the signed views.

