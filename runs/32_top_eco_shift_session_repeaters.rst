=====================================================================
The top's ECO round with hold in shift on its own and repeaters
=====================================================================

Run record 31 left the top's first ECO round (``eco`` of 8db1e1e) at setup
-34.1 ps on 16 endpoints and 283 pins over the slew limit in its whole sign-off
run, and its second round (``eco2``) stopped in its slew repair with ORD-2018.
This record covers the changes to the rounds, the first round run again on the
routed ``base`` of run record 30, and where its detailed route stops. Every
stage of the round ran at 10 threads in the build folder of this session;
scratch sessions ran beside them at 2 to 6 threads. No whole sign-off run was
made, and the top's recorded sign-off stays that of run record 31.

Where the slew and setup misses came from
=========================================

The worst setup path of run record 31 runs from ``u_mc_port0.b_stored``
through ``wire37704`` (BUFx6f), which drives four loads over about 110 um with
58 fF, into ``_78141_`` (OA222x2), whose delay is 372 ps on the slew that
reaches it (sign-off report, func SS). The setup misses sit on the slow nets.

A scratch script (not committed) read the sign-off's extraction of ``eco`` for
the two-pin signal nets with their pins at least 20 um apart, by the distance
between their pins:

======================  =====  ===========================  ============================
pin distance            nets   resistance per um, median    capacitance per um, median
======================  =====  ===========================  ============================
20 to 50 um             2,082  35.1 ohm                     0.210 fF
50 to 80 um             1,961  28.4 ohm                     0.215 fF
80 to 200 um            3,111  25.5 ohm                     0.222 fF
======================  =====  ===========================  ============================

The repairs estimate new wires at 32.3 ohm and 0.173 fF per um (the kit's
``set_wire_rc``), close for most nets. It is not close for some long nets in
the band between the heads and the buffer macros: ``net24938``, 130.3 um
between its pins, has 6.0 kOhm and 39 fF in the extraction against 4.2 kOhm
and 23 fF estimated. ``repair_design`` finds such a net by the extraction but
sizes and places its buffers by the estimate, by which the net has no miss: in
the scratch session of run record 31 that ran the second round without its
shift pass, it found 89 slew violations and inserted 5 buffers.

Changes
=======

Commit f873302, with comments restated in 63531b0:

* Hold in shift runs in a session of its own, ``top_eco_shift.tcl``, before
  the functional repairs in ``top_eco.tcl``. It writes the round's start (each
  cell's place and footprint, each net's pins, functional setup and TNS) to
  ``6_0_eco_before.tcl``, against which ``top_eco.tcl`` judges what changed and
  what the shift pass cost in setup. The timer is cleared once, before any
  repair, and never in the functional session. In run record 31 the second
  round's shift pass found no hold to repair and the slew repair after the next
  clear stopped with ORD-2018, while the first round's shift pass inserted 54
  buffers and its round went on; the resizer's lists of the old timing graph
  are the likely cause, not traced in its source.
* Repeaters (``add_repeaters`` in ``top_eco_common.tcl``): each net over the
  slew limit on the extraction gets a repeater (BUFx4f, or BUFx6f above eight
  loads) halfway between its driver and its loads' centre, driving the loads
  beyond that point, before the slew repair; clock and port nets keep theirs.
  It reads the timer's violators report and stops the round (FLW 998) on a line
  that it cannot parse or when the report and the timer's count disagree.
* An output port counts as buffered when its driver is a buffer, so
  ``scan_out[22]``, which shares its net with two logic cells, takes a buffer
  once and not in every round.
* The cells and nets that a round adds are named after the round
  (``eco_port_buffer_eco2_0``, ``eco_repeater_eco2_0``), since the second
  round's names would otherwise repeat the first's.

Scratch sessions on ``eco`` of 8db1e1e with its sign-off extraction:

* The repeaters alone: 78 repeaters on the 78 nets over the limit (283 pins,
  as many as the timer counts) left 4 pins over the limit by the estimate, on
  nets that a hold buffer drives. That measurement is why the repeaters come
  before the slew repair.
* Both repair sessions as a second round (variant ``eco2y``, not signed): the
  shift session found no hold to repair and the functional session ran through
  without ORD-2018: 78 repeaters, 2 slew buffers in 11 nets, setup repair on 1
  endpoint, 11 hold buffers, 188 nets to route.

First round on ``base``
=======================

The repair sessions (flow files of 63531b0 for both)::

    [INFO RSZ-0032] Inserted 54 hold buffers.                          (shift session)
    [INFO FLW-0981] functional setup around the shift pass: -118.4 to -118.4 ps, TNS -11060.9 to -11060.9 ps
    [INFO FLW-0975] 2 ports buffered again
    [INFO FLW-0997] 145 repeaters on nets over the slew limit, 0 such nets kept (clock, port or unplaced pins)
    [INFO RSZ-0038] Inserted 100 buffers in 104 nets.
    [INFO RSZ-0051] Resized 48 instances: 44 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 123 hold buffers.
    [INFO FLW-0972] 1904 nets on new, moved or resized cells, or with other pins than before

Setup repair ended at +5.26 ps on the estimates. The shift session's changes
had their wires taken off by the resizer itself (0 changed nets left wired).

Where its detailed route stops
==============================

Every attempt routed the 1,916 to 1,926 unwired nets from their guides, each in
a session of its own:

=========  =============  ===============================================  =====================================================================
attempt    flow files     passes (violations)                              end
=========  =============  ===============================================  =====================================================================
1          63531b0        none                                             DRT-1231, ``g_assembly[2].u_write_assembly.high_half[120]`` SE, before the first pass
2          63531b0        19,884; 1,046                                    DRT-1231, ``g_dispatch[0].u_s2m_dispatch.data_n[8]`` SE, as the third began
3          63531b0        19,909; 1,034                                    DRT-1231, ``u_pipe.req_line_q[1][31]`` D, as the third began
1          721c828        none                                             DRT-1231 on the first attempt's pin, before the first pass
2          cdbf7df        19,884; 1,046                                    DRT-1231 on ``data_n[8]`` SE, as the third began
2          5b304b1        19,884; 1,046; then 2,092; 2,092                 ended with 2,092 violations, stopped by hand
scratch    5b304b1, one   19,884; 1,046                                    DRT-1231 on ``data_n[8]`` SE, as the third began (older nets' wires FIXED)
=========  =============  ===============================================  =====================================================================

Each attempt 2 started from attempt 1's retry database, and attempt 3 from
attempt 2's. The failing pins belong to unchanged flops whose nets all kept
their wires (on the SE pins ``net31769``, ``net32000`` and ``net31758``, of 9
to 13 pins each, driven by the flow's buffers), so the router was routing
older nets near its violations again as its third pass began. What was tried:

* ``pin_access`` before the route (721c828): the router's own pin access then
  covered the same 8,945 pins (640 unique instance patterns) as without it.
* The route in two calls (cdbf7df, 5b304b1): ``-droute_end_iter 2`` began the
  third pass and stopped there; with ``-droute_end_iter 1`` the first call
  ended after two passes with 1,046 violations, and the second call kept that
  pass limit and ended after two more with 2,092. On that layout, with its
  violations, the route session's extraction read setup -196.7 ps (TNS
  -4,776.7 ps) and 82 pins over the slew limit, and +2.9 ps after one swap
  pass; a layout with 2,092 routing violations says little about either, and
  it was stopped there.
* Every net that kept its wires marked FIXED before one call of the route, in
  a scratch session (5b304b1's script with its two calls replaced by that one):
  the same passes and the same stop.
* ``-min_access_points 5`` on the route of the scratch second round (190
  nets, script of c0dead4): the router's pin access covered 9,066 pins
  instead of 8,945, and it stopped on the same SE pin in its first pass. That
  pin and the SE pin of ``data_n[8]`` hold one access point each in the
  database, as every pin of a neighbouring flop does, before and after a
  ``pin_access`` call.
* ``-no_pin_access`` on the same route, so that the router would take the
  access points stored in the database: the router stopped with a failed
  vector index assertion (signal 6) before its pin access.

The cells around the pins of attempts 2 and 3 of 63531b0 were all unchanged by
the round (the round's start against its global-route database, read in a
scratch session); around the first attempt's pin, one hold buffer of the round
(``hold38195``) sits in the row below. In a scratch session the scratch second
round ``eco2y`` was routed with the script of commit c0dead4: its 190 unwired
nets stopped with DRT-1231 in its first pass too, on the SE pin of
``u_pipe.g_snoop_queue[3].u_queue.g_entry[4].entry[37]``. So the stop does not
need a large round or the third pass.

Nothing in the round then noticed a route that ended with violations. The route
script is back to one call a session, as at 8db1e1e, and now stops the round
(FLW 999) when the router's report lists a violation; that check failed on the
2,092-violation report and on a missing one and passed on an empty one
(commit c0dead4). Why the router finds no access point for those pins was not
traced; the OpenROAD sources are not on this machine.

Not run
=======

The rest of the round (swaps, fill, final report and GDS), the second round and
a whole sign-off run of the rebuilt round, since its route does not finish. So
``make top-eco`` at c0dead4 stops in the round's detailed route, and the top's
committed views, sign-off record and figures stay those of ``eco`` of 8db1e1e
(run record 31), made with the flow files of that commit. The head's
synchronizer shift cut, the head 1 ``core_clk`` pin miss and the top's scan
inputs into the heads' scan pins are as in run record 31.
