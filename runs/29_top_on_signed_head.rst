==================================================
The top rebuilt on the signed head, routed and ECO
==================================================

The top was rebuilt from its floorplan on the signed head's views (the head's
second rebuild of run record 28, whose LEF and Liberty files are the committed
ones under ``handoff/mha_head`` apart from their header line), with the top's
flow files of commit 907e0d5. Synthesis was not run again, since its inputs
hash only the head's pins, which did not change. Every stage ran at 14 threads
in the build folder of this session.

Tree stage
==========

The tree stage's own reports (placement parasitics, slow corner)::

    [INFO FLW-0921] 24 SRAM clock pins taken off the tree
    [INFO FLW-0949] 12 clock buffers far from their loads, the worst 40 moved
    [INFO FLW-0929] core_clk: latest head pin at 272.0 ps, 9 delay buffers on the port's net, top registers now at 488.0 ps on average, head pins aimed at 274.7 ps
    [INFO FLW-0927] u_head0/core_clk: 5 delay buffers, pin at 276.3 ps, registers inside at 463.7 to 515.5 ps
    [INFO FLW-0927] u_head3/core_clk: 3 delay buffers, pin at 266.2 ps, registers inside at 453.7 to 505.4 ps
    [INFO FLW-0934] core_clk: 33 gates delayed, 12 moved; gated means now -14.8 to +15.7 ps from the free tree, registers from 479.6 to 524.3 ps
    [INFO FLW-0936] cfg_clk: 20 delay buffers at the root, registers' mean from 80.4 to 490.2 ps against core_clk's 495.8 ps

Hold repair took 2,065 buffers in its functional pass and 192 in the scan
links' pass (2,257, against 2,301 at 872a751); the stage ended at setup
+0.02 ps and hold +2.02 ps on both corners. Where the hold buffers sit was not
read.

Global route
============

The clock nets routed alone first and kept their routes. After 10 iterations
195 gcells were over, fewer than at 872a751 (282)::

    M2             1939778        541471           27.91%             3 /  0 / 51
    M3             2499620        679282           27.18%             0 /  2 /  5
    M4             1920385        591997           30.83%             2 /  0 / 55
    M5             1925461        425414           22.09%             1 /  1 /  2
    M6             1606030        498857           31.06%             2 /  0 / 82
    Total         10817376       2773575           25.64%             8 /  3 / 195

``repair_design`` buffered 253 nets (255 slew and 5 capacitance misses) with
403 buffers; setup repair then met all 367 failing endpoints (worst +0.5 ps,
the last being the bank-0 low buffer macro's write data). On the clock nets' own
routes the ``core_clk`` registers spread from 500.0 to 542.0 ps (mean
518.8 ps); on the route of every net the same registers read 504.6 to 644.5 ps,
the latest u_mc_port1's.

Detailed route stage
====================

The move of far clock buffers before detailed routing found one,
``clkbuf_6_38__f_core_clk_regs`` (50.0 ps of slew at its loads after the
move), and left setup at -0.3 ps on 2 endpoints on global-route parasitics.
A setup repair after the move, on global-route parasitics with the new and
resized cells legalized alone (commit 243c0ef), stopped the stage with
EST-0104 (inconsistent parasitics state), once with the estimate taken after
the move's incremental route and once with it taken inside a second
incremental mode (scratch run on the same database). It was taken out again
(commit 2373185), so the stage's flow files are those of 907e0d5, and the
move's setup cost is left to the ECO round.

After the move the ``core_clk`` registers read 500.0 to 542.0 ps (mean
518.8 ps) on global-route parasitics, and ``cfg_clk``'s 505.1 to 508.5 ps.
The detailed router kept the clock nets' guides and finished clean in 62 min
at 14 threads (59,679 violations after the first pass, then 12,258, 10,632,
548 and on to 0), with 1,590,843 um of wire, 21,379 um of it on M7, and the
reserved M7 tracks empty::

    [INFO FLW-0940] 8462 M7 signal shapes, none within 0.048 um of a reserved track

The flow's final report on the routed top (run ``base``, its own extraction,
slow corner) reads setup -94.07 ps and TNS -11,491.66 ps, about what the top
of 94eb767 read after the same stage (-92.59 ps).

ECO round
=========

One round (``eco``) ran on the routed database with the sign-off's extraction
of it. Its first two attempts stopped in the setup repair with GRT-0703 (no
segment of the routing at a pin position), and the round was changed twice
(commit 6ac4bab):

* The tree stage's hold pass puts HB delay cells at the memory controllers'
  data ports, and the round counted only BUF cells as port buffers, so 1,096
  ports took a second buffer. HB cells now count; 2 ports (``scan_in[22]``
  and ``scan_out[22]``) were buffered again.
* The repair still stopped in its first pass after the nets whose pins had
  changed lost their wires, so setup is now repaired by sizing, pin swaps and
  threshold voltage swaps alone, without the buffering moves. The cause of
  GRT-0703 inside the resizer was not traced.

The round on the routed top::

    [INFO FLW-0975] 2 ports buffered again
    [INFO RSZ-0032] Inserted 86 hold buffers.          (shift pass)
    [INFO FLW-0981] functional setup around the shift pass: -94.1 to -94.1 ps, TNS -11491.7 to -11491.7 ps
    [INFO RSZ-0038] Inserted 237 buffers in 275 nets.  (slew and capacitance)
    [INFO RSZ-0094] Found 333 endpoints with setup violations.
        final |       0 |      78 |        0 |      0 |    26 |    +0.0% |    0.908 |   -11416.0 |        0.0 |      0 | ...
    [INFO RSZ-0032] Inserted 618 hold buffers.         (both corners, 8 ps margin)
    [INFO FLW-0972] 2069 nets on new, moved or resized cells, or with other pins than before

The round's detailed route of the touched nets ended clean (19,076
violations after its first pass, then 932, 521, 44, 5, 5 and 0). On the
round's own extraction of the routed nets setup then read -135.0 ps (TNS
-4,133.0 ps) and hold +6.8 ps; the threshold voltage swaps took setup to
-88.3 ps after their first pass and +0.9 ps (TNS 0) after their second, with
hold at +2.6 ps, and the 425 nets on swapped cells were routed again::

    [INFO FLW-0979] swap pass 2, setup and hold on the extraction read again:
    worst slack max 0.9
    worst slack min 2.6
    tns max 0.0

The round's final report (its own extraction, slow corner) reads setup
-1.42 ps. A second round (``eco2``) was not run in this session.

Sign-off
========

Views of ``eco`` were written one corner a session, handed off
(``scripts/handoff.sh``) and committed (faa10e0), and the whole sign-off run
was made on that commit with ``-D variant=eco``. Its verdict is SIGNOFF FAIL:

* lock, size, design, structure, coverage, bench (20 of 20), equiv, gatesim
  (24 of 24), grid, placement, power, mutants, parasitics, corners,
  crossings and rtl pass.
* rebuilt, slack, drc, clocks and levels also fail on pending rows that nothing fails
  under any more (the hand-off views, functional hold at FF, shift output
  hold, shift removal, the V6 spacing of the old grid, clock pin slew, levels); those rows are
  removed.
* slack: setup -1.418 ps at SS on 1 of 33,776 endpoints,
  ``u_mc_port1.retry_index[0]`` to ``addr_in[3]`` of the bank-1 low write
  buffer macro. Hold passes at every corner in both modes.
* electrical: 217 pins over 320 ps of slew at SS (148 at TT, 143 at FF), the
  worst ``_69682_/A3`` and ``_80142_/B2`` at 1.287 ns, and ``hold38037/Y`` at
  26.9 fF against 23.04 fF. Not traced.
* lvs: 12 shorts (among them the ``up_wdata[11]`` nets of the four write
  assemblies) and 1,341 of 82,623 nets open, the first named at head 0's
  north-edge register-bus pins "with no placed shape". The signed head's
  abstract gives those pins M3 shapes of 0.018 x 0.037 um at its north edge.
  The routed database before the ECO round was not put through lvs, so the
  cause (the head's pins, or the round's rerouting after its changed nets
  lost their wires) is not known.
* drc: 11 M3.S.6 (corner-to-corner spacing) markers at y = 157.53 um,
  x 283.9 to 285.7 um, head 2's north edge; the deck ran on 267 of the die's
  1,334 windows.

Our own checks
==============

On ``eco`` with the signed head, the heads' SPEF joined under each instance
(``make flat-spef``):

=========================  =================================================
check                      result
=========================  =================================================
floorplan                  26 of 26
cells                      hold buffers 4.06% (4,799), SLVT 14.0%, 54.4%
tree                       21 of 23: top registers and SRAM pins 511.1 to
                           567.2 ps (56.1 ps), SRAM pins 546.5 to 567.2 ps,
                           hierarchy 481.4 to 567.2 ps (85.9 ps); heads 0
                           and 1 ``core_clk`` pins at 301.7 and 305.4 ps
                           (at most 300 ps) fail
flat timing, func          setup SS -57.4 ps on 3 paths from the top's scan
                           inputs into head scan inputs; TT passes; hold FF
                           -2.3 ps on 7 MC data inputs
flat timing, shift         hold -231.7 (SS), -191.4 (TT), -171.8 ps (FF),
                           116 paths inside the heads from a write FIFO's
                           acknowledge into its synchronizer, plus 9 and 65
                           top paths at TT and FF
shift exceptions           1,461 of 1,461
shift simulation           23 of 23 chains
=========================  =================================================

The flat shift hold inside the heads is read on the top's shift constraints
with the heads' netlists and parasitics, where the head's own whole run passes
on its constraints; the difference was not traced. The model check, the skew
schedule and the analyses were not run on this build.

Not done
========

A second ECO round, the tracing of the lvs, drc and slew faults, the setup
repair's buffering moves (GRT-0703), and a clean rerun of ``make signoff``
from an empty build folder.

The verdict
===========

The run ended SIGNOFF FAIL with 22 checks passed; failed: drc, lvs, slack,
clocks, rebuilt, levels; open: macros, electrical. Clocks and levels failed
only on stale pending rows (the clock pin slew of cb21c30 and the levels row),
so that hold, clock slew and the levels' runs pass on this build. The macros
check found 1,398 differences between the signed head's abstract and the
head LEF in the top's database. The top's synthesis database was made at
05:24 on the views of the head's first rebuild, and the signed head's views
were written at 10:05; the floorplan reads the head's master from the
synthesis database, and the synthesis stamp hashed only the head's Liberty
pins, so the rebuild from floorplan kept the older LEF. The stamp now hashes
the head's LEF as well (commit 2a0774c). The lvs opens "with no placed shape"
at head pins, the shorts and the M3.S.6 markers at a head's north edge fit
that fault; a rebuild has not shown it. The run's figures were not recorded
in ``runs/signoff.csv``.
