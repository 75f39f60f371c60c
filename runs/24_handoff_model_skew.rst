=============================================================
Hand-off views, timing models against timing, skew schedule
=============================================================

The hand-off asks for the GDS, LEF abstract, timing models and SDC of both levels,
and for the skew schedule. Until now the head's views came from ``make
head-views`` and the top's from ``make top-views``, the SDC was the source
constraints, which call the sign-off's ``at_mean_arrival`` and cannot be read on
their own, and nothing compared a timing model with the timing it stands for.
``make handoff`` now gathers both levels' views into ``build/handoff/`` and writes
each mode's SDC with its budgets resolved, ``scripts/check_model.tcl`` compares
each timing model with its level's own timing, and ``make skew-schedule`` writes
the skew schedule.

Every run here is on the signed head (``eco2``, built at cb21c30) and on the
routed top of cb21c30 (``eco``, built on the head's clock-tree views), because
the signed top was being rebuilt. The top's runs read the constraints of cb21c30,
whose scan ports differ from the current ones. The scripts are those of commit
c0bc073, run single-threaded with the commands that the make targets give.

Driving cells on clocks
=======================

Both views scripts already wrote their signed models with no driving cell on any
input: the head's constraints skip ``set_driving_cell`` when ``head_views`` is
set, and the top's views script skips the command while it reads its SDC. The
placed head's views (for CI and an early top) read the flow's ``3_place.sdc``,
which sets a BUFx2 on every input, the clocks included::

   set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} ... [get_ports {core_clk}]

The ``set_drive 0`` after it left all 686 of them in place, and the model counted
the buffer into every input arc. That script now skips ``set_driving_cell`` while
any of its constraints is read (commit 01b4ee6):

===============================  ======  =====
placed head of cb21c30, SS       before  after
===============================  ======  =====
``dn_grant`` setup (ps)          81.7    74.4
``dn_grant`` hold (ps)           -61.1   -54.5
===============================  ======  =====

Written again in our own build folder, single-threaded, the signed head's LEF and
three Liberty files (new script) and those of the top of cb21c30 (its views script,
about 2 min and 2.3 GB a corner) are byte for byte those that ``make head-views`` and
``make top-views`` wrote at cb21c30.

Hand-off folder
===============

``make handoff-files`` wrote the head's hand-off in 1 min 42 s and the top's in
4 min 49 s (2.2 GB), most of it in the SDC sessions. Two runs on the head gave the
same files byte for byte. The sign-off's ``rebuilt`` check passes on the head's
committed copies, 6 of 6 items. Each written SDC carries the reference register
that ``at_mean_arrival`` chose at SS, TT and FF together, for example in the head's
functional SDC (1,404 ``core_clk`` budgets)::

   set_input_delay 750.0000 -clock [get_clocks {core_clk}] -max -add_delay
     -reference_pin [get_pins {u_credit_queue.g_entry[10].entry_data[35]$_DFF_P_/CLK}] [get_ports {dn_accept}]

In the top's the head link ports count from each head's ``head_clk`` pin, the only
``head_clk_N`` sink at the top, and in shift every budget counts from one register
of the core. Read back alone on the head's netlist and SPEF at SS, the head's
functional SDC gives ``core_clk`` setup +87.48 ps, the sign-off's +87.5 ps. The script stopped, as it must, on a missing view (exit 1,
"build/views/mha_head_bad/mha_head.spef is missing or empty"), on a constraint
naming a port that does not exist ("Warning 366 ... port 'dn_no_such_port' not
found", exit 1), and on the macro libraries read without a corner in a
three-corner session (OpenSTA's Error 103), which the script now reads per corner.

Timing models against timing
============================

``write_timing_model`` leaves out the derates and the clock uncertainty, and an
input's constraint is the largest over the port's endpoints. The check reads the
level's netlist, SPEF and functional constraints without driving cells, as the
views script does, and computes the same figures from ``find_timing_paths``. Three
things had to be found on the way:

- An output table is indexed by the whole net's capacitance, and the model gives
  the wire inside the block as the output pin's capacitance (9.07 fF at the head's
  ``scan_out[0]``). Looked up at the external 4 fF alone, that port read 31.5 ps off.
- OpenSTA kept the port nets' reduced parasitics from the load set when the SPEF
  was read: a later ``set_load`` of 1.44 fF left the head's ``up_wdata[103]`` at its
  4 fF arrival (371.8 ps, against 364.3 ps in a fresh session). The check reads the
  constraints before the SPEF and never changes a load.
- The worst slack of a reset port is not its largest constraint, because
  ``set_max_delay`` bounds it: the worst slack of ``core_rst_n`` at FF is a recovery
  check at -181.9 ps, and the model's arc the head pin ``u_head0/core_rst_n`` at
  -26.6 ps. Such ports are searched over every endpoint.

=============  =====================  =====================  ===================================
level, corner  setup arcs, worst      hold arcs, worst       output arcs beyond 1% or 2 ps
=============  =====================  =====================  ===================================
head, SS       1,362, +0.00 ps        1,360, +0.00 ps        2 of 1,456, worst +11.19 ps
                                                             (``scan_out[2]``)
head, FF       1,362, +0.00 ps        1,360, +0.00 ps        8 of 1,456, worst +11.76 ps
                                                             (``scan_out[2]``)
top, SS        5,030, +0.00 ps        5,024, -0.00 ps        18 of 5,146, worst +19.78 ps
                                                             (``reg_rdata[0]``)
top, FF        5,030, +0.00 ps        5,024, -0.00 ps        83 of 5,146, worst +22.57 ps
                                                             (``mc1_req_data[33]``)
=============  =====================  =====================  ===================================

A positive difference means that the level's own timing is later than its model.
Every miss is a port with a long wire inside the block: 18.5 fF at the head's
``scan_out[2]``, 21.2 and 23.0 fF at the top's ``mc1_req_data[314]`` and ``[33]``,
and 7.96 ps of wire delay from ``output5806`` to ``reg_rdata[0]``::

   8.33   45.05   37.42  687.27 v output5806/Y (BUFx2_ASAP7_75t_L)
          50.18    7.96  695.23 v reg_rdata[0] (out)

The model takes the port net as a lumped capacitance, so that wire delay and its
resistance's effect on the driver are lost. The models are therefore optimistic
by up to 22.6 ps at those ports, and the level above times them early by as much.
This stands in the pending list for both levels. With the top's SS model altered
by 50 ps on one setup arc, the check failed on exactly that arc::

   FAIL setup/slow: 5030 arcs, worst difference -50.00 ps at mc0_rsp_valid rise core_clk setup_rising, 1 beyond 1% or 2 ps

A corner of the top takes about 26 min and 1.3 GB, a corner of the head about
10 min.

Skew schedule
=============

The schedule script measured the top of cb21c30 flat with the head of ``eco2`` on
one joined SPEF (``scripts/spef_merge.py``), 8 min 49 s and 3.9 GB at SS. No sink
is scheduled: 31,602 of the 36,999 ``core_clk`` sinks lie in the balanced window of
481.2 to 581.2 ps, and none lies more than 100 ps outside it. Every ``head_clk_N``
sink lies in its window. The figures agree with the tree check's on the same build:

==============================  =================  ==============  ===========
sinks                           arrival at SS      skew SS / FF    limit
==============================  =================  ==============  ===========
top registers                   546.0 to 635.5 ps  89.5 / 55.7 ps  80 ps
all ``core_clk`` registers      464.2 to 635.5 ps  171.3 / 113.9   100 ps
SRAM clock pins                 576.9 to 619.9 ps                  595 ps
``head_clk_N`` registers        221.8 to 261.5 ps  39.2 / 22.3     80 ps
==============================  =================  ==============  ===========

The document generated from these reports is committed, and its first paragraph
says that this top is not the signed one. The path and hold tables for scheduled
sinks were tried in a scratch copy of the script that took the two latest
``core_clk`` sinks as scheduled: both came out at +109.5 ps from the mean (635.5 ps,
so they miss the insertion limit), with their setup paths at SS and their worst hold
paths at FF (+14.6 and +42.8 ps, 0 and 1 hold buffer). The generator stopped on a
report with an unread line, on a missing report and on a report without its end
line.

Not run
=======

- ``make handoff`` itself, whose chain would rebuild both levels from this checkout.
- Anything on the signed top: its hand-off, model check and skew schedule wait for
  the rebuilt top, and its committed views are to be written from it.
- The output transitions and the clock tree arcs of the models are not compared.
