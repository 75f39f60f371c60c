=============================================
Shift mode: what is captured, cut or repaired
=============================================

The sign-off of the routed top of cb21c30 (``eco``, run record 17) left three
misses in shift: output hold at the heads' S2M outputs (-205.9 ps at SS, 1,409
of 2,573 endpoints), hold into the first stage of the register port's request
synchronizer (-61.1 ps at FF) and the removal of ``cfg_rst_n`` (-17.4 ps at SS).
The functional ECO round repairs none of them. We sorted every hold endpoint of
the shift mode by whether a flop captures it while ``scan_en`` is 1, cut the
check where nothing does (commits 46862b4, b14d673 and 48050ba), and gave the
ECO round a shift hold pass for the rest (commit 1c1c94a).

Cause
=====

In shift one test clock drives every root, and every port budget counts from
its mean arrival at the top's own registers, which the ``core_clk`` tree sets
(572.5 ps at SS). The heads' ``head_clk`` logic sees the same edge about 330 ps
earlier, so anything that a head launches on ``head_clk`` reaches the top's
ports early. The worst S2M output in the sign-off's report (``shift/SS/hold.rpt``)::

    0.0283 ^ u_head1/head_clk (mha_head)
    0.3118 ^ u_head1/s2m_drs_data[158] (mha_head)
    0.3393 ^ h1_s2m_drs_data[158] (out)
    0.5352 ^ g_dispatch[1].u_s2m_dispatch.data_n[186]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.5452   data required time
   -0.2059   slack (VIOLATED)

The same edge makes the register port's ``cfg_clk`` to ``core_clk`` paths
single-clock paths. The kit's ``SDFHx1`` has hold and setup arcs on D both with
a condition on SE and without one (``asap7sc7p5t_SEQ_*_220123.lib``, pin D), so
OpenSTA times D with SE at 1 as well, and the access registers' D pins show up as
misses although they take SI in shift.

Classes
=======

Every hold endpoint of the shift mode on the routed top, timed as the sign-off
times it (its Liberty copies, whose clock gates lose their ``when``, its
extraction, read before and after the constraints, on-chip variation and removal
checks on); worst slack in ps, with the endpoints under zero:

=============================  =========  ===================  ===================  ==================
class                          endpoints  SS                   FF                   decision
=============================  =========  ===================  ===================  ==================
head link outputs              1,408      -205.9 (1,404)       -154.5 (1,408)       cut in shift
synchronizer first stages      3          -57.2 (2)            -61.1 (2)            cut in shift
access registers, from the     49         -14.0 (9)            -40.7 (43)           cut in shift
held request
head_clk scan outputs          8          -131.7 (5)           -97.7 (5)            repaired
``cfg_rst_n`` removal          10         -17.4 (2)            -12.9 (2)            repaired
scan links into SI             14,050     +7.6                 +0.8                 kept
other D pins                   13,973     +5.3                 -1.0 (1)             kept (functional
                                                                                    miss, func repair)
other outputs, macro pins      5,693      +54.9                +3.3                 kept
=============================  =========  ===================  ===================  ==================

The first three are captured by nothing in shift. The link outputs reach the
chip's link controllers, which shift with the block, and the integration notes
now require that. The synchronizers' first stages are no scan flops, and what
they drive ends only at D pins of scan flops. The access registers take SI.

Each cut is a false path to the endpoints, in the shift constraints only:
hold-only at pins, and setup with hold at the link outputs. The first form
cut only hold at the link outputs as well, and the sign-off's ``constrained``
check refused it (``signoff run signoff/mha_top.toml -D variant=eco --only
sdc,constrained,exceptions`` on commit 46862b4, with ``sdc`` and ``exceptions``
passing)::

    FAIL  constrained  18 of 19 items passed
            fail port_hold: 1408 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): h0_m2s_bicf_ready, ...

Nothing captures these ports in shift, so their setup check means no more than
their hold check, and commit 48050ba cuts both.

``scripts/shift_exceptions.tcl`` proves the cuts on the netlist. It records
every path exception that the shift constraints make, refuses any other than a
false path with ``-to`` (hold-only at pins), and checks each target:

- a port must be a head link output driven, through buffers only, by a head's
  ``s2m_*`` or ``m2s_*`` pin;
- a D pin of a scan flop must see SE at 1 under the shift case analysis;
- a D pin of any other flop must belong to a synchronizer first stage whose
  output, walked through logic and further non-scan flops, ends only at D pins
  of scan flops, clock gate enables whose SE is 1, or link outputs.

On the routed top of cb21c30 (``6_final.v`` of ``eco``) it passed 1,461 checks.
The head has the same class: 59 first stages of its FIFO, reset-state and
link-enable synchronizers, which its first ECO round had buffered in shift to
+9.6 ps or more at FF. Their exception passed 60 checks on the signed head, and
the head's ``sdc`` (23 of 23), ``constrained`` (19 of 19) and ``exceptions``
(3 of 3) passed with it (``signoff run signoff/mha_head.toml --only
sdc,constrained,exceptions``: 11 exceptions, 2,435 excepted endpoints). The
walk first stopped at every clock gate and failed 29 of the head's first stages;
with enables whose SE is 1 admitted, 16 still failed on the link readies, which
the reset state gates; with link outputs admitted, as at the top, none did.
That exception is not in the repository's head constraints: the head's ECO
rounds hash them, so it would rebuild the signed head and, through its views,
the top, for paths that already meet hold. It waits for the head's next
rebuild.

The check failing on a bad input, with ``tests/cases/shift_exceptions_wrong.sdc``
added to the top's constraints (nine faults; the last, ``scan_en`` at 0, also
fails the 49 access registers and the three first stages)::

    FAIL link_output scan_out[2]: not a link output
    FAIL link_output reg_ack: not a link output
    FAIL target u_reg_port.access_addr[0]$_DFFE_PP_/SI: not the D pin of a register
    FAIL target u_cfg_reset.meta$_DFF_PN0_/RESETN: not the D pin of a register
    FAIL first_stage u_cfg_reset.released$_DFF_PN0_/D: 9 faults: {RESETN of register u_reg_port.u_ack_sync.q$_DFF_PN0_/RESETN} ...
    FAIL exception: set_false_path at shift_exceptions_wrong.sdc: a false path with -to and no -through, hold-only at pins, is proved here, not -to {u_reg_port.access_addr[1]$_DFFE_PP_/D}
    FAIL exception: set_false_path at shift_exceptions_wrong.sdc: a false path with -to and no -through, hold-only at pins, is proved here, not -setup -to h0_s2m_drs_valid
    FAIL exception: set_multicycle_path at shift_exceptions_wrong.sdc is not a false path, and no proof covers it
    FAIL held_off u_reg_port.access_write$_DFFE_PP_/D: D of a scan flop whose SE is 0 in shift, so it may capture D
    shift_exceptions mha_top: 1469 checks, 60 failed

With the constraints of 48050ba the sign-off's constraint checks pass
(``signoff run signoff/mha_top.toml -D variant=eco --only
sdc,constrained,exceptions -j 2``, 103 minutes)::

    PASS  exceptions   3 of 3 items passed
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/mha_top_shift.sdc:62, constraints/mha_top_shift.sdc:68
    PASS  constrained  19 of 19 items passed
    PASS  sdc          27 of 27 items passed
    figures: timed_endpoints=69088 exceptions=13 excepted_endpoints=1656 max_delays_ns=1.25

The note names the two pin exceptions, which the proof covers. The same run's
timing sessions read shift hold by corner as below (worst in ps, with the
endpoints under zero):

=================  ======================================  ======================================
corner             before (run record 17)                  after
=================  ======================================  ======================================
SS                 -205.9 (1,409 outputs), -57.2 (11),     -131.7 (5 scan outputs), removal
                   removal -17.4 (2)                       -17.4 (2)
TT                 -171.2, -57.6 (41), removal -14.6       -108.2 (5), removal -14.6 (2)
FF                 -154.5 (1,413), -61.1 (46), removal     -97.7 (5), removal -12.9 (2), -1.0 (1,
                   -12.9 (2)                               functional)
=================  ======================================  ======================================

Repair
======

What is left is captured: five ``head_clk`` scan outputs of heads 0 to 2
(``scan_out[2]`` arrives at 413.5 ps at SS against 545.2 ps required), the
removal of ``cfg_rst_n`` at ``u_cfg_reset``, and one functional D pin at FF that
the functional repair owns. The ECO round only ever timed the functional mode,
so none of this was repaired. The round now runs a hold pass in shift before
its functional repairs. It clears the session's constraints, reads the shift
constraints, switches the D checks of scan flops off, repairs hold with the
flow's scan margin (2 ps), reads the functional constraints again and stops if
functional setup got worse. Both rounds run it, so the second round repairs
what the first left on the extraction of its own result.

We tried that pass on the routed top of cb21c30 twice, neither time legalized
or routed: first in a plain session with the round's parasitics (placement
estimate with the sign-off's extraction over it), then as the round itself, in
the flow's environment (``make run`` of the flow in a scratch work folder, on the
``eco`` database, the round's script cut after the pass):

=====================================  ================  ===================
figure                                 before the pass   after the pass
=====================================  ================  ===================
shift hold, SS                         -130.5 (6)        +13.8
shift hold, FF                         -99.6 (7)         +1.1
endpoints repaired                                       8
cells inserted                                           11 HB4xp67, 1.12 um2
functional setup, SS                   -29.1 (3)         -29.1 (3)
functional TNS                         -32.4             -32.4
functional hold, FF                    -1.0 (1)          -1.0 (1)
=====================================  ================  ===================

The table is the plain session's. The round made the same pass (8 endpoints,
11 buffers, worst hold +1.1 ps after it) beside its 3 port buffers, and logged::

    [INFO RSZ-0032] Inserted 11 hold buffers.
    [INFO FLW-0981] functional setup around the shift pass: -29.1 to -29.1 ps, TNS -32.4 to -32.4 ps

The 1.12 um2 add 0.01% to the top's 11,932.8 um2 of standard cells, against
hold buffers at 9.28% (run record 17). With the D checks left on and a 5 ps
margin, the same pass buffered 134 endpoints with 136 cells, most of them
functional D pins that take SI in shift.

The round's first try in the flow's environment stopped before the pass, at its
first port buffer::

    [ERROR EST-0104] inconsistent parasitics state

The estimate under the extraction (commit dfed64f) was taken before the router's
incremental mode opened. Taken after it (commit 652f449), the port buffers went
in and the run went on through the pass. That try also showed what clearing the
constraints costs: the extraction read again after the pass no longer fits the
nets that the pass changed, and the shift outputs then read -26.7 ps where the
pass had left +1.1 ps. The functional repairs that follow do not
depend on those nets, and the second round repeats the pass on the extraction
of the first, which does fit.

Two ways were tried and dropped. With both modes in one session (a scene of
each mode at each corner, ``read_sdc -mode``), OpenSTA crashed while reading the
second mode's constraints::

    Signal 11 received
     3# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

so the round clears and reads the constraints instead (``sta::clear_sta``, and
the reference-pin record of ``sdc.tcl`` emptied, which otherwise refuses the
second mode's port delays). Counting the ``head_clk`` scan outputs' budget from
the heads' own arrival, about 330 ps before the mean, would need a minimum of
about +0.33 ns where the sign-off configuration allows 0 in shift, so those
outputs are delayed instead.

Flat with the heads
===================

``scripts/flat_timing.tcl`` on the same top with the signed head (both
``6_final`` netlists and SPEFs), shift at SS, before (the constraints of
cb21c30) and after; worst in ps, with the endpoints under zero:

=====================================  ================  ================
endpoints                              before            after
=====================================  ================  ================
head link outputs                      -148.3 (316)      cut
top synchronizer first stages          -89.0 (2)         cut
access registers                       -14.0 (9)         cut
heads' own synchronizer first stages   -210.8 (116)      -210.8 (116)
other D pins of top registers          -83.8 (63)        -83.8 (63)
``cfg_rst_n`` removal                  -88.3 (4)         -88.3 (4)
=====================================  ================  ================

At FF it read -168.1 ps after, on 1,044 endpoints and 4 removals (1,405 before,
run record 17). The worst endpoints were never the S2M outputs. Flat timing
reads the top's constraints only, so it times the heads' synchronizers without
the head's exception, with the heads' ``core_clk`` pins some 250 ps after their
``head_clk`` pins. Its mean arrival also includes the heads' registers, which
puts every port budget earlier than the sign-off does: hence the removal at
-88.3 ps where the sign-off reads -17.4 ps, and at FF about 760 MC response
inputs into their D pins. Flat timing must apply each head's shift exceptions
to its instance, and count the budgets from the top's own registers, before its
shift figures mean anything.

Not run
=======

The changed ECO round has not run to its end, so no routed top with the shift
pass exists; its figures come from the plain session and from the round cut
after its pass. The sign-off's ``slack`` check was not run on the new
constraints, only the timing sessions within its constraint checks. The head
was not rebuilt with its exception, so its hold buffers on those paths are
still in place. The next whole run of either level will find more exceptions
and excepted endpoints than ``runs/signoff.csv`` holds (top 13 and 1,656
against 10 and 196, head 11 and 2,435 against 10 and 2,376), and the top fewer
timed endpoints (69,088 against 70,496), which its ``record`` check will report. The shift simulation was not run again, since no netlist changed.
No capture mode is constrained, so nothing here says what the link outputs or
the synchronizers do in a capture cycle.
