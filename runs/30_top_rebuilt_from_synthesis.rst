===============================================
The top rebuilt from synthesis on the head LEF
===============================================

Run record 29 traced the top's lvs, drc and macros failures to its synthesis
database, which carries the head LEF that it was made with and dated from the
head's first rebuild. With the synthesis stamp hashing the head's LEF as well
(commit 2a0774c), the top was built again at commit a4d6951. Every stage ran at
14 threads in the build folder of this session.

Stamp fault
===========

The first attempt rebuilt the synthesis database and went straight on to the
tree stage. The floorplan stamp hashed the netlist and the head's views, and
neither had changed since the floorplan of run record 29, so that floorplan,
made on the old database, stood. The tree stage was stopped, and the floorplan
stamp now hashes the synthesis stamp too (commit a618ddf). The rebuild then ran
from the floorplan with the flow files of that commit.

Changes since run record 29
===========================

* The heads' ``core_clk`` pins are aimed at no more than 288 ps after the root
  on placement parasitics (295 before), since routed they came 6.7 and
  10.4 ps later than their estimate. The limit did not bind in this run (see
  below).
* The ECO round repairs setup to 5 ps (``TOP_ECO_SETUP_MARGIN``) and slew and
  capacitance with 20% to spare (``TOP_ECO_ELECTRICAL_MARGIN``), and counts the
  pins over the slew and capacitance limits on its own extraction. In run
  record 29 one of the round's own buffers, a BUFx6f, drove a net to loads
  107 um away on a route that wandered 76 um across the rows, 78 fF and
  12.6 kOhm, which sign-off read at 1.287 ns of slew. Its stamp now hashes the
  whole configuration.

Tree stage
==========

::

    [INFO FLW-0929] core_clk: latest head pin at 270.2 ps, 9 delay buffers on the port's net, top registers now at 484.7 ps on average, head pins aimed at 271.3 ps
    [INFO FLW-0927] u_head0/core_clk: 5 delay buffers, pin at 276.5 ps, registers inside at 464.0 to 515.7 ps
    [INFO FLW-0927] u_head1/core_clk: 7 delay buffers, pin at 275.4 ps, registers inside at 462.9 to 514.7 ps
    [INFO FLW-0934] core_clk: 62 gates delayed, 15 moved; gated means now -10.7 to +26.6 ps from the free tree, registers from 475.5 to 528.7 ps
    [INFO FLW-0936] cfg_clk: 20 delay buffers at the root, registers' mean from 79.5 to 489.1 ps against core_clk's 497.8 ps

The head pins were aimed at 271.3 ps, the top registers' mean less the heads'
own insertion, so the new limit of 288 ps did not bind. Hold repair took 2,014
buffers in its functional pass and 205 in the scan links' pass (2,219, against
2,257 in run record 29). The stage ended at setup -8.02 ps (TNS -13.44 ps) and
hold +0.59 ps on placement parasitics.

Global route
============

After 10 iterations 310 gcells were over, more than the 195 of run record 29,
mostly on M4::

    M2             1939692        529696           27.31%             2 /  0 / 65
    M3             2499634        662482           26.50%             0 /  5 / 12
    M4             1920385        592852           30.87%             4 /  0 / 134
    M5             1925419        429113           22.29%             1 /  2 / 10
    M6             1606030        498663           31.05%             3 /  0 / 88
    Total         10817262       2755664           25.47%            11 /  7 / 310

``repair_design`` found 274 slew misses and buffered 273 nets with 470
buffers; setup repair then met all 212 failing endpoints (worst +11.55 ps on
global-route parasitics). The ``core_clk`` registers spread from 493.7 to
548.8 ps on the clock nets' own routes (mean 519.6 ps), and ``cfg_clk``'s from
503.3 to 506.2 ps. The overflow was not traced; detailed routing started on it
because run record 29's 195 gcells had routed clean and no time was left for
another global route.

Detailed route
==============

The detailed router finished clean in 68 min at 14 threads (62,441 violations
after the first pass, then 13,521, 11,691, 506, 31, 21, 21 and 0), with
1,580,677 um of wire, 24,916 um of it on M7, and the reserved M7 tracks empty::

    [INFO FLW-0940] 9766 M7 signal shapes, none within 0.048 um of a reserved track

The flow's final report on the routed top (run ``base``, its own extraction,
slow corner) reads setup -118.39 ps and TNS -11,060.88 ps, with 490 pins over
the slew limit and one over capacitance (run record 29: -94.07 ps).

The routed database before the ECO round was put through the sign-off's
``macros`` and ``lvs`` checks alone (``--only macros,lvs -D variant=base``).
Both pass apart from the pending rows written for run record 29, so the stale
head LEF was the cause of its 1,398 LEF differences, 1,341 open nets and 12
shorts, and those rows were removed.

ECO round
=========

The round ran on the routed database with the sign-off's extraction of it,
with the margins of commit ce0acd8 (setup 5 ps, slew and capacitance 20%)::

    [INFO FLW-0975] 3 ports buffered again
    [INFO RSZ-0032] Inserted 54 hold buffers.          (shift pass)
    [INFO FLW-0981] functional setup around the shift pass: -118.4 to -118.4 ps, TNS -11060.9 to -11060.9 ps
    [INFO RSZ-0034] Found 768 slew violations.
    [INFO RSZ-0038] Inserted 691 buffers in 733 nets.
    [INFO RSZ-0094] Found 178 endpoints with setup violations.   (met at +5.6 ps, estimate)
    [INFO RSZ-0032] Inserted 124 hold buffers.         (both corners, 8 ps margin)
    [INFO FLW-0972] 3012 nets on new, moved or resized cells, or with other pins than before

The detailed route of the touched nets stopped in its first pass on a pin that
the round had not touched::

    [ERROR DRT-1231] Pin g_assembly\[2\].u_write_assembly.high_half\[120\]$_DFF_P_/SE does not have access point

The round's fallback then took the wires off every signal net and routed them
all again from the global routes. That route ran 55 min at 14 threads and
stopped at 5,570 violations (78,599 after its first pass, then 17,128, 15,524,
5,991, 5,628 and slowly down to 5,570, mostly shorts on M2 to M6), with
1,704,132 um of wire against 1,580,677 um before. On its own extraction setup
read -1,718.6 ps (TNS -250,475.9 ps), and 802 pins were over the slew limit
and 7 over capacitance::

    [INFO FLW-0977] setup and hold on the routed, extracted nets before the swaps:
    worst slack max -1718.6
    worst slack min 6.3
    [INFO FLW-0993] routed, extracted nets before the swaps: 802 pins over the slew limit, 7 over the capacitance limit

The round was stopped during its swap pass, and its result was neither
reported nor signed. Two changes followed (commit a247abd):

* The electrical margin is 0 again. With 20% the round took 691 buffers
  against 237 in run record 29, and its 3,012 touched nets against 2,069; the
  margin made the round's placement changes three times larger, though it
  did not cause DRT-1231 (see below). The detour that it was meant for
  stays open.
* On DRT-1231 the nets of the cell named in the log lose their wires and the
  route runs again, up to three times, and the round then stops. It no longer
  routes every net again.

A second attempt of the round with these changes ran on the same routed
database. With no margin its slew repair took 196 buffers in 249 nets, and
1,827 nets were touched. Its route stopped on the same pin again, and the new
path took that flop's 5 nets off and routed again, which then got past pin
access (16,778 violations after the first pass)::

    [ERROR DRT-1231] Pin g_assembly\[2\].u_write_assembly.high_half\[120\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0973] detailed routing stopped on a pin of g_assembly\[2\].u_write_assembly.high_half\[120\]$_DFF_P_ without an access point, so its 5 nets are routed again

The same pin failed with and without the margin, so the margin was not its
cause. Why that pin lost its access point was not traced.

The route then stalled at 2,027 violations (16,778, 2,843, 2,553, 2,064, then
2,027 in every later pass, mostly shorts on M2 to M6), and on the round's own
extraction setup read -312.8 ps (TNS -10,819.6 ps), hold +5.3 ps, and 276
pins over the slew limit. Four threshold voltage swap passes took setup to
-213.2 ps (TNS -803.7 ps)::

    [INFO FLW-0977] setup and hold on the routed, extracted nets before the swaps:
    worst slack max -312.8
    worst slack min 5.3
    [INFO FLW-0993] routed, extracted nets before the swaps: 276 pins over the slew limit, 0 over the capacitance limit
    [INFO FLW-0979] swap pass 4, setup and hold on the extraction read again:
    worst slack max -213.2
    [INFO FLW-0993] after the swaps: 277 pins over the slew limit, 0 over the capacitance limit

The round was stopped while it routed the 475 nets on swapped cells, since its
route no longer converged, and it was neither reported nor signed. The flop's
5 nets include its clock and scan enable nets, and whether their reroute left
the 2,027 violations was not read. Run record 29's round on the previous top
routed its 2,069 nets clean with the same script apart from the margins.

Not run
=======

The whole sign-off run, our flat timing, tree, cell and shift checks, the
hand-off views and the pictures were not run on this build, since neither ECO
attempt finished. The next step is to read where the 2,027 violations of the
second attempt lie, and why the flop's SE pin lost its access point after the
round's placement, before the round runs again. The drc check did not run on the routed ``base``, so the M3.S.6
markers of run record 29 are not yet shown to be gone.
