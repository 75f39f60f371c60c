======================================================
Clock nets routed first, and the head's S2M link order
======================================================

Two things were settled here: why the rebuilt top's clock fell apart at global
route (run record 22), and a fault in the order of one head's completions
(review row T12), which turned out to sit in the head's link.

Clock detours at global route
=============================

All scratch sessions below ran on the saved databases of the top rebuilt at
41196c8, timed at SS as the flow times them. The registers' clock spread from
498.8 to 726.3 ps on the stage's global routes. The same clock nets routed
alone, with no signal net in the grid, and their routes put in place of theirs
among the signals, gave:

====================================================  ======================  ========
clock estimate of the same tree                       core_clk registers      mean
====================================================  ======================  ========
placement estimate (M5 wire RC), tree stage's own      482.8 to 548.5 ps       501.7 ps
clock nets routed alone                                488.8 to 552.7 ps       507.6 ps
global route of every net (the stage)                  498.8 to 726.3 ps       550.1 ps
the stage's routes, clock nets' own routes put back    488.2 to 554.4 ps       508.2 ps
====================================================  ======================  ========

So the tree itself was balanced as planned, within 6 ps of its own routes, and
the 170 ps of tail were detours of the clock nets around the congested middle
of the strip. The latest branch gained them on M5 and M6, where M6 is the only
horizontal layer the clock nets may use.

The global-route stage now routes the clock nets alone first, in a session of
its own (``flow/scripts/top_clock_alone.tcl``), routes every net as before,
then puts the clock nets' own routes back (``top_clock_routes_restore`` in
``flow/scripts/top_clock_route.tcl``) before its repairs, and writes the clock
nets' guides from those routes at its end. The detailed router then has to fit
the signals around them. Four traps came up on the way:

* ``set_nets_to_route`` looks names up as patterns and missed 792 of the 1,945
  clock nets, every name with an escaped bracket, so the nets are added as
  database nets (``grt::add_net_to_route``).
* ``read_global_route_segments`` changes the router's routes but not the
  database's guides. A database written after it and read again timed at
  498.8 to 726.3 ps once more. The guides are therefore written from the routes
  (1,945 nets in 3.3 s), and the database read again then timed at 488.2 to
  554.4 ps.
* The separate session needs ``pin_access`` like the stage's own, or the router
  places a pin by its shape and refuses the route in the stage
  (``GRT-0263 Pin(s) clkbuf_3_3_0_core_clk_regs/Y not covered``, which stopped
  the first run of the stage).
* Balancing the tree on the clock nets' own routes inside the tree stage was
  tried and dropped. The flow clears its routing variables before the tree
  stage (the first try stopped on ``MAX_ROUTING_LAYER``), and after that every
  edit following a global-route estimate stopped on ``EST-0104 inconsistent
  parasitics state``, with the router's incremental mode open and with the
  estimate read back as a SPEF over the placement estimate in a scratch session.
  Two tree stages stopped on it, after 5 and 6 minutes. Since the placement
  estimate already lay within 6 ps of the clock's own routes, the tree stays
  balanced on it.

The long-net split now leaves the tree builder's dummy loads on the net and
cuts at the widest gaps, since a dummy beside the driver had pulled the far
group's buffer back to the middle. It has not run in a tree stage yet.

The stage on the tree of 41196c8
================================

The global-route stage ran on the tree stage's database of 41196c8 with the
flow of 2db6ce4, in a scratch build folder at 8 threads::

    [INFO FLW-0940] core_clk at the slow corner: 14527 registers from 504.3 to 670.3 ps, mean 548.2 ps
    [INFO FLW-0986] 1945 clock nets take their own routes from .../5_1_grt_clock.segs
    [INFO FLW-0940] core_clk at the slow corner: 14527 registers from 488.9 to 550.5 ps, mean 508.0 ps

The first line is the stage's route of every net, the second the same after
the clock nets took their own routes. The top's register spread falls from
166.0 to 61.6 ps, inside the 80 ps of the target, and the latest register from
670.3 to 550.5 ps. After the stage's repairs (setup +0.5 ps on the global
routes) the registers stood at 488.9 to 550.4 ps. The stage took 21 minutes,
and its route left 338 gcells over (M6 127, M2 94, M4 72, M3 36), which it
counts before the clock nets take their own routes. A detailed route of it
was started at 6 threads and stopped after two minutes to free the cores for
the head's rebuild and continuous integration. That run was not routed in detail, because the netlist is
that of 41196c8 and the RTL has changed since (below). Whether the detailed
router fits the signals around the clock nets, and keeps the clock within the
20 ps of its global routes that it kept on cb21c30 (run record 18), has not
been tried.

Completion order on one line
============================

The last phase of ``test=one_head_replay`` reads a line on head 1 right after
writing it, while the host takes S2M messages in a quarter of its cycles, with
``ndr_ready`` and ``drs_ready`` drawn on their own. It failed in 4 of 16 rounds,
first with::

    BENCH FAIL at 8711.750 ns: head 1: read tag 00b2 on line 0084002cb delivered data before the completion of the older write tag 00b1

Two changes in the top left that line unchanged: a write's hazard entry
released with its ID (so a parked completion keeps its line), and no read line
granted by the S2M dispatch while a completion is queued. Both are kept,
because each closes a case of its own. A trace of the third round found the
order kept through the top and lost in the head's link:

=============  ===================================  =========================================
time (ns)      place                                event
=============  ===================================  =========================================
8628.125       ``dn_s2m`` of head 1                 Cmp of write 00b1 sent to the head
8658.125       ``dn_s2m`` of head 1                 beat 0 of read 00b2
8707.750       head's NDR register                  Cmp 00b1 loaded
8709.750       head's DRS register                  beat 0 of 00b2 loaded, ``ndr_ready`` low
8711.750       host                                 beat 0 of 00b2 taken, Cmp still waiting
8727.750       host                                 Cmp 00b1 taken
=============  ===================================  =========================================

The link's NDR and DRS registers each loaded on their own channel's ready,
against the interface rule that a stall on one holds every later NDR and DRS.
Each now loads only when both are empty or being taken, and an assertion holds
that NDR and DRS are never offered together (it fires at 8338.0 ns on the old
logic). Every bench run then passes, with the workload at 1001 lines per 1,000
cycles and one head alone at 1000 write and 997 read beats. The size checks
count 53,388 of 54,000 cells at the top and 36,382 of 75,000 at the head.
Coverage is 100% of lines and branches at both levels, and the top's mutants
stand at 26 of 30 and 18 of 20.

The head rebuilt
================

The head's change needs a new signed head. Its first rebuild, at bde7491 with
``make signoff-head NUM_CORES=8``, took 1 h 48 min and ended with SIGNOFF FAIL,
24 checks passing:

==============  ============================================================
check           result
==============  ============================================================
``goals``       die 11,981 um2, past the locked 11,960 um2: 58% of the new
                netlist (39,867 synthesized cells against 39,270) made a
                larger outline
``electrical``  41 pins over the 320 ps slew limit at SS (``place4297/A`` at
                385.5 ps), on placement repair buffers; the head's flow
                constraints had no design slew limit
``slack``       setup +86.4 ps; hold -0.5 ps at FF on 3 of 23,287 endpoints,
                scan links in the RWD FIFO
``record``      wire length 266,630 um against the recorded 260,810 um
``rebuilt``     no hand-off views in the build folder, since ``make
                signoff-head`` did not write them
==============  ============================================================

The head's outline is now held at its signed 77.855 x 153.55 um, its flow
constraints carry the 320 ps slew limit, its second ECO round repairs hold to
3 ps instead of 1, and ``make signoff-head`` writes the hand-off views first.
The second rebuild, at 0cd76cc, took 1 h 55 min beside continuous integration
and passed 27 checks, among them ``slack`` (setup and hold at every corner in
both modes), ``electrical`` and ``goals`` (die 77.855 x 153.55 um). Two failed,
as expected for a new head: ``rebuilt``, since the committed hand-off views were
the old head's, and ``record``, on cell area (7,909.8 um2 against the recorded
7,750.9 um2). The new views were committed with ``make handoff-update`` and a
whole run with ``--record`` on them gave SIGNOFF PASS with 28 checks. Our model check still finds
``scan_out[2]`` up to 6.8 ps early in the timing model (pending
``head_model_outputs``).

Not run
=======

The top on the new RTL and head, detailed routing with the clock nets' own
routes, the ECO rounds, the top's sign-off, and the head's own mutant draw on
the new RTL.
