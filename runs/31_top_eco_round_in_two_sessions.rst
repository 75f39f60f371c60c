===========================================================
The rebuilt top's ECO round, routed in a session of its own
===========================================================

Run record 30 left the top rebuilt from synthesis on the signed head's LEF,
routed clean (setup -118.39 ps in the flow's report), and two attempts of its
ECO round that did not converge. This record covers the third attempt, which
routed clean, and the whole sign-off run on its result. Every stage ran at 14
threads in the build folder of this session, on the routed ``base`` of run
record 30.

Where the second attempt stalled
================================

The second attempt's router report (``eco_route_drc.rpt``) held 2,027
violations: 1,151 shorts, 637 end-of-line keep-outs and the rest spacing and cut
rules, on 4,045 net references over many distinct nets, most of them between a
wire of the round's new nets (``net376xx`` and ``net377xx``) and an older wire.
They lay in two clusters, x 180 to 220 um by y 160 to 240 um and x 40 to 120 um
by y 220 to 260 um. From its fifth pass on, each of the router's 60 remaining
passes took under a second and changed nothing. That attempt had run its second
``detailed_route`` in the same session as the first, which had stopped on
DRT-1231 during pin access, and so had the first attempt's full reroute (5,570
violations).

Change
======

The round now runs in two sessions (commit 8db1e1e):

* ``flow/scripts/top_eco.tcl`` does the repairs, legalizes the new and resized
  cells, routes the touched nets globally and writes ``6_0_eco_grt.odb``, with
  those nets unwired and their guides in the database.
* ``flow/scripts/top_eco_route.tcl`` reads that database, checks that every
  unwired net has guides, routes in detail, extracts, runs the threshold
  voltage swap passes, routes the swapped cells' nets again, and fills. On
  DRT-1231 it takes the wires off the nets of the cell that the log names,
  writes the database as ``6_0_eco_retry_N.odb`` and stops with FLW-0995; the
  make rule then runs it again on that database in a new session, up to four
  attempts in all.

The repairs and margins are those of commit a247abd (setup 5 ps, slew and
capacitance with no margin, hold 8 ps).

ECO round
=========

The first session repeated the second attempt's repairs exactly::

    [INFO FLW-0975] 3 ports buffered again
    [INFO RSZ-0032] Inserted 54 hold buffers.          (shift pass)
    [INFO RSZ-0038] Inserted 196 buffers in 249 nets.
    [INFO RSZ-0051] Resized 52 instances: 45 up, 0 up match, 0 down, 7 VT
    [INFO RSZ-0032] Inserted 122 hold buffers.
    [INFO FLW-0972] 1827 nets on new, moved or resized cells, or with other pins than before

The first route session stopped in pin access on the same pin as before, and
the second, started on the retry database with that flop's 5 nets unwired,
routed all 1,854 unwired nets clean in 23 min::

    [ERROR DRT-1231] Pin g_assembly\[2\].u_write_assembly.high_half\[120\]$_DFF_P_/SE does not have access point
    [ERROR FLW-0995] detailed routing stopped on a pin of g_assembly\[2\].u_write_assembly.high_half\[120\]$_DFF_P_ without an access point; its 5 nets lost their wires in .../6_0_eco_retry_1.odb, to be routed in a new session
    [INFO FLW-0972] 1854 unwired nets to route
    Number of violations = 14748, 816, 526, 34, 7, 7, 0

So the stall of run record 30 came from the second ``detailed_route`` in the
session that had stopped, not from the nets or the congestion around them. Why
the flop's SE pin has no access point while its own nets are wired was not
traced.

On the round's own extraction, read straight after routing, setup was -312.8 ps
(TNS -10,827.7 ps, 275 endpoints), as in run record 30. The first swap pass
changed 119 cells to a faster threshold voltage, and with the extraction read
again setup was -14.7 ps (TNS -23.9 ps, 4 endpoints); a second pass gained
nothing. Swaps of 119 cells cannot account for 298 ps, so one of the two
readings is wrong; which one was not traced. The 552 nets on the swapped
cells were routed again in a second ``detailed_route`` in the same session
(7,601, 528, 281, 11, 1, 1, 0 violations, 20 min), which converged; that call
follows a route that ended without an error. The routed top has 1,584,532 um of
wire (1,580,677 before the round), and the reserved M7 tracks stay empty::

    [INFO FLW-0940] 10298 M7 signal shapes, none within 0.048 um of a reserved track

The flow's final report (run ``eco``, its own extraction, slow corner) reads
setup -34.06 ps on 16 endpoints (TNS -170.72 ps), hold +3.31 ps, 289 pins over
the slew limit and none over capacitance. The worst path runs from
``u_mc_port0.b_stored`` to ``g_dispatch[1].u_s2m_dispatch.data_n[102]``.

Slew misses
===========

The 290 pins that the flow's report lists over the slew limit were located on
the routed database with its extraction (a scratch script, not committed).
They lie on 83 nets. 66 of them have loads spread over 90 to 144 um (median
HPWL 110.6 um) with one to four loads, in the band between the heads and the
buffer macros (y 158 to 263 um, the band of run record 30's router clusters).
Their drivers are the flow's placement buffers (``place*``, 47 nets), the
round's own slew buffers (``wire*``, 24 nets), two ``load_slew`` buffers, two
hold buffers and eight other cells. The round's slew repair judges the nets that
it makes by placement estimates, and these came out slower once routed; the
worst, ``_71595_/B2``, at 833 ps. They are not repaired.

Second round
============

The second round (``eco2``) ran on the sign-off's extraction of ``eco`` and
stopped in its slew repair::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

Scratch sessions on the same database (2 threads each) narrowed it down:
``repair_design`` passes after reading the sign-off's extraction without the
router's incremental mode, and passes in the incremental mode without the
extraction; with both, and with the port buffering skipped, it stops. With the
round's shift hold pass and its two mode switches left out (each clears the
timer and reads the extraction and the constraints again while the incremental
mode is open), the rest of the round's first session up to and through the slew
repair passes, port buffering included. So the crash follows the mode switches
on this database; the first round made the same switches on ``base`` without
it, and why was not traced. The round also buffers ``scan_out[22]`` again in every round: that
port shares its net with two logic cells, so the buffer that the round puts on
the net drives the logic too, and the port is still found without a buffer of
its own. The second round has therefore not run.

Whole sign-off run
==================

The hand-off views were written from ``eco`` (each corner in a session of its
own) and committed (commit bd70de8), and the whole sign-off ran on it (``-D
variant=eco``, 10 jobs). Every check passed except these:

* ``slack``: OPEN, setup at SS -34.1 ps on 16 of 33,776 endpoints, under its
  pending row; hold passes at every corner in both modes.
* ``electrical``: slew 283 pins at SS, 184 at TT and 180 at FF in both modes,
  under its pending row; it failed because the capacitance row had nothing
  left under it.
* ``drc``: failed only because the M3.S.6 row had nothing left under it. The
  deck ran on 267 of 1,334 windows, as in run record 29.

``lvs`` (7 of 7) and ``macros`` (19 of 19) pass on the result of the round.
The pending rows for capacitance and M3.S.6 were removed and the setup and slew
rows restated (commit 267727a), and the whole run was repeated on the same
build with ``--record``. It reads::

    SIGNOFF OPEN mha_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, faults, record

with the same figures as the first run: setup at SS -34.1 ps on 16 endpoints,
hold +4.1 ps worst, 283 slew pins at SS, 1.58453e6 um of wire and 142.6 mW. Each
whole run took 71 min at 10 jobs, beside other work.

Our own checks
==============

On the flat SPEF of ``eco`` and the signed head's ``eco2`` (``make flat-spef``):

* Floorplan 26 of 26, cells 3 of 3 (hold buffers 4.11%, SLVT 14.1%,
  utilization 54.4% from 52%), shift exceptions and the scan shift simulation:
  see the README.
* Tree: 22 of 23. ``core_clk`` skew 62.9 ps over the top's registers and SRAM
  clock pins (at most 80) and 95.3 ps across the hierarchy (at most 100); SRAM
  clock pins 542.5 to 568.8 ps; head pins 299.3, 301.9, 289.8 and 284.4 ps, so
  head 1 misses the 300 ps limit by 1.9 ps.
* Flat timing, functional: setup at SS -34.1 ps on the top's own 16 endpoints,
  and -36.0, -76.7 and -103.2 ps from ``scan_in[6]``, ``scan_in[10]`` and
  ``scan_in[14]`` into the heads' ``u_rwd_capture.q[27]`` SI pins (-13.4 ps at
  TT on the last); hold at FF -0.8 ps on 3 endpoints (``mc0_rsp_data[77]``).
* Flat timing, shift: hold -227.1 ps at SS, -190.1 ps at TT and -172.5 ps at
  FF on the 116 synchronizer first stages inside the heads, whose cut waits for
  the head's next rebuild; at TT 2 and at FF 163 top-to-top endpoints as well.

The top's timing model (``scripts/check_model.tcl``, eco of 8db1e1e and its
views) agrees with the top's own timing on every setup and hold arc within
0.01 ps, and gives 43 clock-to-output arcs at SS and 192 at FF beyond 1% or
2 ps, up to 22.0 ps early at ``reg_rdata[5]`` (SS). The skew schedule was
generated again on this build (no sink scheduled).

Not run
=======

The second ECO round (see above). The head's synchronizer shift cut waits for
the head's next rebuild. The head 1 ``core_clk`` pin miss (1.9 ps) and the
top's scan inputs into the heads' scan pins are not repaired, and the 310
gcells of global-route overflow and the GRT-0703 of the round's buffering moves
are not traced.
