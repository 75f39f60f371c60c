=================================
Peshawar-MHA integration notes
=================================

Peshawar-MHA is delivered as one hard block, ``mha_top``, which holds four
placed copies of the hardened head partition ``mha_head`` and 14 SRAM macros.
The chip sees only ``mha_top``. The head views are handed over as well,
because the top's timing and abstract are built from them. Ports, protocols
and registers are given in the interface specification, and the design with
its budgets in the specification.

Views
=====

``make handoff`` writes every view of both levels into ``build/handoff/mha_head/``
and ``build/handoff/mha_top/``, from the signed builds: the head after its second
ECO round (``eco2``) and the top's signed variant (``TOP_SIGNED_VARIANT``, now
``eco``, after its first ECO round). It also writes the skew schedule. The
committed views of the top are of ``eco`` made with the flow files of commit
8db1e1e (run record 31); the ECO round's scripts have changed since, and rebuilt
with them the round stops in its detailed route (run record 32), so at this
checkout ``make handoff`` does not reach the top's views.

=============  =========================================  ==============================================
view           file, for each level                       written by
=============  =========================================  ==============================================
GDS            ``mha_head.gds``, ``mha_top.gds``          the flow's final GDS, as signed
LEF abstract   ``mha_head.lef``, ``mha_top.lef``          ``write_abstract_lef`` on the signed database
Liberty        ``LEVEL_slow.lib``, ``LEVEL_typical.lib``  ``write_timing_model`` with the signed SPEF,
               and ``LEVEL_fast.lib`` (SS, TT, FF)        one session per corner with only that
                                                          corner's libraries loaded
netlist        ``mha_head.v``, ``mha_top.v``              the flow's final netlist
SPEF           ``mha_head.spef``, ``mha_top.spef``        the flow's final extraction
SDC            ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``    ``write_sdc`` of the mode's constraints, read
                                                          on the signed netlist and SPEF at all three
                                                          corners
=============  =========================================  ==============================================

The timing models are written with no driving cell on any input, the clocks
included, because ``write_timing_model`` counts a port's driving cell into every
arc from that port. Each arc therefore holds only the block's own delay, and the
level above adds its own driver. The models also leave out the derates and the
clock uncertainty, which the level above applies to them. An output arc's table is
indexed by the whole net's capacitance, and the wire inside the block is given as
the output pin's capacitance. Timing figures that rest on the SRAM models are
estimates, because the kit's SRAM Liberty views are typical-only.

The SDC files are the sign-off's constraints with every loop and budget resolved.
A port budget that the constraints count from the mean clock arrival carries a
``-reference_pin`` on the register nearest that mean at SS, TT and FF alike, so
these files name internal pins and hold for the block's own netlist. Every figure
in them is in ps and fF.

The LEF, Liberty and SDC files are committed in ``handoff/`` as generated files,
and the sign-off compares them with those of every ``make handoff`` (its
``rebuilt`` check). The GDS, netlist and SPEF are listed in ``handoff/MANIFEST``
with the size and SHA-256 of the signed build, and with the commit that built it.
``make handoff-update`` writes both from ``build/handoff``. The head's committed
views come from its ``eco2`` and the top's from its ``eco``, each named in
``handoff/MANIFEST`` with the commit that built it. The top's build is not signed
off: its whole sign-off run reads SIGNOFF OPEN, with setup and slew misses in
pending rows, as the README states.

``scripts/check_model.tcl`` compares a level's timing model with that level's own
timing on its netlist and SPEF, arc by arc, at one corner: the setup and hold
constraints of every input and the clock-to-output time of every output at the
port's load. It fails on a difference over 1% or 2 ps, whichever is larger, or on
an arc that only one side has. ``make signoff`` runs it on both levels at SS and
FF.

Pins
====

Every signal port sits on one edge.

=========================================================  ======  =====================================  ======
ports                                                      level   edge                                   layers
=========================================================  ======  =====================================  ======
``m2s_*``, ``head_clk``, ``head_rst_n``                    head    south, west half                       M3, M5
``s2m_*``                                                  head    south, east half                       M3, M5
``up_*``, ``dn_*``, ``core_clk``, ``core_rst_n``,          head    north                                  M3, M5
``scan_*``, ``test_mode``
``hN_*``, ``head_clk_N``, ``head_rst_n_N``                 top     south, below head N and 6 um of each   M5
                                                                   channel beside it
``mc0_*``                                                  top     north, west half                       M5
``core_clk``, ``core_rst_n``                               top     north, 6 um at the middle              M5
``mc1_*``                                                  top     north, east half                       M5
``reg_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_*``,         top     west                                   M4
``test_mode``
=========================================================  ======  =====================================  ======

The top uses M1 to M7 and the head M1 to M6. Every third M7 track of the top
(x = 0.016 + 0.192\ *k* um from the die origin) is left free for the chip's
DDR-to-fabric buses. These tracks are taken out of the top's track grid, so
the top's abstract carries no obstruction over them and the chip router may
use them across the block.

Power
=====

The top's supply pins are VDD and VSS on M7, as pairs of 0.032 um wires on the
two free tracks between reserved ones, one pair for each net every 21.504 um,
with VDD and VSS half a pitch apart. The chip grid must reach every M7 pair at
least every 20 um along it, because the top's share of the IR drop assumes
this spacing (the specification, section IR drop). Inside the block the M7
pairs land on the top's M6 straps and on each head's M6 power pins, which are
0.288 um VDD and VSS straps every 5.4 um across the head's full width.

The 3% static IR-drop limit is shared out as 1.0% inside a head and 2.0% at
the top, since the drops add. The chip's own drop down to the top's M7 pins
is outside this budget.

Clocks
======

==============  ===============================  ===========  =====================================
clock           root pin                         frequency    notes
==============  ===============================  ===========  =====================================
``core_clk``    north edge, middle               800 MHz      device PLL, balanced across the
                                                              hierarchy
``head_clk_N``  south edge, below head N         500 MHz      from head N's link controller,
                                                              asynchronous to all others
``cfg_clk``     west edge                        100 MHz      from the management controller
==============  ===============================  ===========  =====================================

In scan shift one 100 MHz ``test_clk`` drives every root, with ``scan_en`` and
``test_mode`` high. The block has 23 chains, 16 through the heads and 7 of the
top, whose bits the interface specification lists (section Clocks, resets and
scan). The longest are the heads' link-side chains of 2,940 flops, and no chain
of the top is longer, so one load takes 2,940 ``test_clk`` cycles (29.4 us).

The skew schedule lists every sink whose clock is scheduled off its tree's
balanced window, with the paths it serves and its cost in hold, and names the
build that it was measured on. It lists none so far, so the chip can treat every
root as an ordinary balanced tree with the insertion and skew limits of the
specification. Every port budget counts from the mean clock arrival at the
registers behind the port (interface specification, Port budgets). The link
ports of head N count from that head's link registers on ``head_clk_N``
(800 ps each way), the MC ports from the top's ``core_clk`` registers (625 ps)
and the register port from the top's ``cfg_clk`` registers (5.5 ns).

Scan shift
==========

During shift the tester drives one 100 MHz test clock into every clock root and
holds ``scan_en`` and ``test_mode`` at 1. The ports' budgets in shift are given
in the interface specification (Port budgets). They count from the mean arrival
of the test clock at the top's own registers, which the ``core_clk`` tree sets.

The head link outputs (the ``hN_m2s_*`` readys and every ``hN_s2m_*`` output)
carry no hold time in shift. They are launched by ``head_clk_N`` inside the
heads and change as early as 201 ps after the test clock edge at the root at the
fast corner (339 ps at the slow corner) on the routed top of cb21c30, 170 to
230 ps before the test clock reaches the top's own registers. The chip must
therefore hold every flop that these outputs reach in scan shift, with its scan
enable at 1, whenever ``mha_top`` shifts, so that none of them takes a
functional value from these ports in a shift cycle. The MC, register and scan
ports keep their hold times in shift.

Reset and enable
================

The management controller brings the block up as follows:

1. Hold ``core_rst_n`` low and reset both MCs with it. Release both after the
   clocks run. The MCs give their request credits anew after the reset.
2. Wait until STATUS bit 4 (core ready) reads 1, which follows the tracker
   sweep of 128 cycles.
3. Program each head's decoders (DEC_BASE, DEC_SIZE, DEC_DPA) and PERMIT
   bitmap.
4. Make sure that every host has discarded its cached lines of the device and
   that both MCs have drained or been reset since the last core reset.
5. Set CONTROL bit N for each head whose link may run.

After every core reset CONTROL is 0, and steps 2 to 5 must be repeated. A head
reset alone needs no action: CONTROL keeps its bit, and the head's link comes
back once STATUS shows no transaction of that head in flight (bits 11:8). A
register access that is pending during a core reset completes after it.

Clearing a CONTROL bit closes only the M2S side of that link, which also holds
back the writes of other heads that snoop its host (interface specification,
Top registers).

Host links
==========

A host attached to head N must follow these rules, which the interface
specification states in full:

* Send BIConflict on its own channel (``bicf``), never behind requests, at
  most one for each BISnp it holds, so at most 8 are unanswered.
* Answer every BISnp with exactly one BIRsp carrying its BITag, also for a
  line it does not hold, but never for a snoop received before a reset of its
  head.
* After a BIConflict, answer the snoop once the BIConflictAck has arrived and
  drop the line in either case.
* Keep taking NDR and DRS while it holds snoops or BIRsp. The device never has
  more than 8 snoops outstanding to a host, and the head's own 8-entry snoop
  queue lets NDR and DRS pass a snoop that the host does not take.
* Expect NDR and DRS in the device's committed order, the two DRS beats of a
  read back to back, and a BISnp only after every NDR and DRS committed before
  it.
* Send a write's beats on ``rwd`` without waiting for its header to be taken.

Memory controllers
==================

* Each MC is reset with ``core_rst_n``, and its credit state returns to its
  reset values.
* The MC grants request credits by pulsing ``mcM_req_credit``, up to 16, and
  the top sends a request only while it holds one.
* The top gives 8 response credits after reset and one more for each response
  it takes. The MC sends a response only while it holds one.
* Every request gets exactly one response with its ID, in any order. IDs at
  MC M always have ``ID[0]`` = M.
