====================================================================
Err between read beats, the head's boundary in a core reset, CONTROL
====================================================================

Three design faults were mended in one change set (commit f619c75), each with a
test that fails on the RTL before it (ae7f052) and passes after it, and the
head's link budgets were brought to the interface's reference. Both levels were
then laid out again from an empty build folder.

Design faults and their tests
=============================

A head's own Err could go between the two DRS beats of a read. The S2M merge
gave a waiting Err its turn after every pop of the landing buffer, DRS beat 0
included. The merge now holds the Err while a popped beat 0's beat 1 is due,
and pops no empty landing buffer meanwhile. Every host of the bench now checks
that beat 1 is offered in the ``head_clk`` cycle after beat 0 is taken, with no
NDR taken between them, and ``errors`` starts with ``error_between_beats``
(head 0 reads its own line, then a line that no decoder hits, 0 to 23
``head_clk`` cycles later from each of five clock phases, the MC answering in 4
cycles). On ae7f052::

    BENCH FAIL at 13009.350 ns: head 0: DRS beat 1 of tag 008c not offered in the
    cycle after beat 0 (drs_valid 0 tag 008c last 0, ndr_valid 1 opcode 1 tag 008d)

The same monitor also fails ``reset_head``, ``reset_core`` and ``reset_cfg`` on
that RTL, so the fault was frequent; no earlier check looked at the gap.

The head offered a request in the first cycle of a core reset. Its decode,
credit queue, write order, S2M landing and the snoop-response valids were reset
from a register behind the synchronized reset, one edge late. They now take the
synchronized reset as well. The top drops such an offer, so the fault is seen
only at the head's own ports, which the sign-off's bench may not reach inside
the top. ``scripts/head_reset_sim.sh`` drives the head alone through five core
resets, each falling just after an edge at which ``dn_grant`` is high with
requests queued (two 60 ps pulses, one with an accept and an S2M message at the
same edge, 3 cycles and 50 cycles). On ae7f052 all five fail::

    HEAD_RESET FAIL at 83.750 ns (pulse_60ps_after_edge): up_req_push is 1 in cycle 1 of the core reset

A CONTROL bit cleared and set again hung two links whose writes waited for each
other's snoop responses. The top re-armed a link only when its head had nothing
in flight, after any clear of its bit; a closed link takes no BIRsp, so neither
write could finish. The wait now follows a head reset only. ``biconflict`` ends
with ``control_cleared_in_traffic`` (heads 2 and 3 write each other's lines,
answer their BISnp 400 ``head_clk`` cycles later, CONTROL goes to 0x3, then 0x0,
and back to 0xF). On ae7f052::

    BENCH FAIL at 16136.000 ns: writes of heads 2 and 3 not complete 3000 cycles after
    CONTROL went from 00000003 to F (CONTROL 0000000f, STATUS 00000c10, BIRsp taken 0 and 0)

On the merged RTL and bench the function checks pass (``signoff run
signoff/mha_top.toml --only lock,design,bench,coverage,mutants -j 3``, commit
546ddbb): bench 20 of 20 items, coverage 3 of 3, mutants 27 of 30 (90%) and 19
of 20 (95%). The survivors are 2, 7 and 18 of the whole draw and 94 of the
control group, the same mutants as before. The top's size check reads 53,405 of
54,000 cells.

Throughput with snoops and evictions
====================================

Three measured phases were added to ``workload`` and ``one_head_rate``, with
hosts answering every BISnp at once and MCs answering in a fixed 16 (12) cycles:

===============================================  =======  ==========
traffic                                          figure   target
===============================================  =======  ==========
four heads, each write snoops one holder         999      980
four heads, every request to a new line          912      980
one head reading new lines, each read evicts     671      980
===============================================  =======  ==========

The second and third miss the requirements' rate. Over the measured window the
second loses its cycles to refusals for a full hazard set (evicting reads need
two free ways), and the third to the link side, which takes one S2M message per
``head_clk`` for the BISnp of each eviction as well as the read data. Most of
those snoops go to the streaming head itself, because the tracker evicts the
lowest eligible way, which holds that head's own line of the round before.

The head rebuilt
================

The head was laid out from an empty build folder on the RTL and constraints of
f619c75 (8 threads, about 2 h from synthesis through both ECO rounds and its
views). Its LEF pins moved with the new netlist (``core_clk`` from x = 68.472
to 67.680 um, ``core_rst_n`` from 16.488 to 27.216 um), so no top built on the
committed views of the head before can be signed on it.

Its first whole sign-off run (``make signoff-head``) failed two checks::

    fail setup/func/SS -0.003497 ns (at least 0), m2s_rwd_data[97] to u_rwd_capture.q[97]$_DFF_N_/D;
         79 of 23350 endpoints miss, by 0.08347 ns in all
    fail slew/func/SS 14 pins over; worst _53948_/C 0.3344 ns (at most 0.32)

The link inputs now arrive 850 ps after the reference register at the mean
arrival, and the falling-edge capture flops sat at that mean. Setup takes the
reference register's clock late and the capture flop's early, 5% each, which
on about 260 ps of insertion costs some 26 ps of the 90 ps that the budget
leaves, and the input buffer and pin wire took 29 ps more. The tree stage now
puts delay buffers in front of the capture flops' clock pins until their mean
lies at least 12 ps after the clock's mean (one buffer on each of 28 leaf nets,
+29.6 ps at the tree stage, within the sign-off's window for port registers).
The slew misses were placement repair buffers whose nets read about 5% more on
the routed extraction than on the placement estimate, so the tree stage repairs
slew again with a 10% margin.

The second rebuild (head flow files of c5c0a3a) put one delay buffer on each of
28 leaf nets (+29.6 ps at the tree stage) and passes its whole sign-off run
(``make signoff-head`` with ``--record -j 12``)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS mha_head: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

==============================  ======================  ======================
figure                          first rebuild           second rebuild
==============================  ======================  ======================
setup at SS                     -3.5 ps (79 endpoints)  +14.3 ps
hold at FF                                              +1.1 ps
pins over the slew limit (SS)   14, up to 334 ps        0
head_clk registers (check)                              188.7 to 251.7 ps
hold buffers                    7.59%                   7.65%
cell area                                               7,992.6 um2
mutants                                                 28 of 30, 18 of 20
==============================  ======================  ======================

The head_clk spread grew from 32.4 to 63.0 ps with the capture flops' delay,
within the 80 ps limit.

The top on the f619c75 head
===========================

The top was rebuilt from floorplan on the views of the head's first rebuild
above (f619c75), whose pins the signed head keeps but whose timing views
predate its tree-stage change. The run before it was made on the head's
previous committed views, whose pins have since moved, so the table below
compares runs that differ in the head views as well as in the gate balance:

* On those views the tree stage left 11 clock gates of the S2M dispatches' BIConflict entries and
  the snoop table up to 74 ps late, with no tree net near their aim within
  30 um, and global route read the ``core_clk`` registers at 484.8 to 579.6 ps.
  The far clock buffers were moved inside the first global route, before its
  repairs, so that setup would be repaired on the clock that detailed routing
  gets; the stage's repair_design then stopped on EST-0104 (inconsistent
  parasitics state). The move is back before detailed routing, as at 94eb767.
* A late gate with no net near its aim now takes the nearest earlier tree net
  with delay buffers for the rest (18 gates moved, up to 6 buffers each).

=====================================  ===================  =====================
stage                                  e49e755              872a751
=====================================  ===================  =====================
tree: gated means from the free tree   -11.1 to +73.7 ps    -29.9 to +15.0 ps
tree: registers (placement)            462.4 to 553.8 ps    465.8 to 523.6 ps
tree: setup, hold                      -7.0, +1.9 ps        -4.6, +1.9 ps
tree: hold buffers                     2,235                2,301
global route: registers, own routes    484.8 to 579.6 ps    491.5 to 540.2 ps
global route: gcells over              stopped (EST-0104)   282 (M4 117, M6 100)
global route: setup after repair                            +4.2 ps
=====================================  ===================  =====================

Detailed routing of the top at 872a751 was started (8 threads) and stopped
after 16 minutes in its first pass (33,627 violations at 60% of it), so that
the machine could serve the head's sign-off and a CI trial within the
session. The top has therefore had no detailed routing, ECO round, GDS, views,
flat timing, tree check or sign-off run on this RTL. Where its 2,301 hold
buffers of the tree stage sit was not read on this run, and the cause of the
memory controllers' input hold (run record 27) is unchanged.
