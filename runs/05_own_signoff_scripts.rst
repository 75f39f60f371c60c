===========================================================
Own sign-off scripts: flat timing, clock trees, cell shares
===========================================================

The sign-off command judges each level alone: the top is timed with the heads'
Liberty views, and its tree figures count the top's own registers only. Three
scripts of ours cover what lies across the hierarchy and the targets that the
command does not measure. Each prints one ``PASS name: detail`` or ``FAIL name:
detail`` line per item and exits 1 on any failure, on a missing input, on a
message from reading a netlist, SPEF or SDC, and on a report line it cannot read.

===========================  =========  ========================================================
script                       tool       items
===========================  =========  ========================================================
``scripts/flat_timing.tcl``  sta        links of the four head copies, SPEF of each copy and of
                                        the top, annotation, setup and hold per path group, the
                                        ``head_clk`` port budgets from the clock source; one mode
                                        and corner a run
``scripts/check_tree.tcl``   openroad   head alone: insertion and skew of ``core_clk`` and
                             or sta     ``head_clk`` from its pins; top flat: insertion, skew of
                                        the top and across the hierarchy, the split at each head
                                        pin, SRAM clock pins, scheduled sinks
``scripts/check_cells.tcl``  openroad   hold-buffer share of standard-cell area, SLVT share of
                                        cells, utilization of the core
===========================  =========  ========================================================

``scripts/check_tree.tcl`` replaces ``scripts/check_head_tree.tcl``. It keeps that
script's way of measuring the head (from its pins, undriven inputs, the midpoint of
early and late arrival as the sign-off takes it for port budgets) and its limits.
The hold-buffer and SLVT counts moved to ``scripts/check_cells.tcl``, which needs
no timing. Hold buffers are the instances named ``hold<N>``, the names that the
resizer's hold repair gives them. On the head this count (5,115) equals the sum of
the two ``Inserted N hold buffers`` lines of the tree step (1,279 and 3,836).

A run with ``ESTIMATE=1`` may read a database before routing (placement parasitics
from ``estimate_parasitics``) or leave out a SPEF, and then always ends with a
``FAIL estimate:`` line and exit 1, so an estimate never passes.

Routed head
===========

Run ``base`` of ``mha_head``, routed from the working tree of commit 230da1c with
the core sized for the scanned netlist (``CORE_UTILIZATION`` 50.6), read from
``build/flow/mha_head/results/asap7/mha_head/base`` (``$R`` below)::

    env LEVEL=mha_head ODB=$R/6_final.odb SPEF=$R/6_final.spef openroad -exit -no_init scripts/check_tree.tcl
    env LEVEL=mha_head ODB=$R/6_final.odb openroad -exit -no_init scripts/check_cells.tcl

Both passed. The second table compares the same head after its tree step
(``4_cts.odb`` with placement parasitics, ``ESTIMATE=1``) with the routed database
and its extracted SPEF.

=========================  ==============  ==================  ================  =========
item                       limit           clock tree step     routed            result
                                           (estimate)          (extracted)
=========================  ==============  ==================  ================  =========
``core_clk`` insertion     250 ps          231.6 ps            222.8 ps          PASS
``core_clk`` skew          80 ps           36.8 ps             33.8 ps           PASS
``head_clk`` insertion     400 ps          227.6 ps            223.8 ps          PASS
``head_clk`` skew          80 ps           35.1 ps             33.2 ps           PASS
hold buffers               under 8%        4.84%               4.84%             PASS
SLVT cells                 at most 35%     6.1%                6.1%              PASS
utilization                none            67.9%               67.9%             PASS
=========================  ==============  ==================  ================  =========

The cell figures do not move after the tree step, because global routing skips its
repairs. The lines as printed::

    PASS annotation: 0 loaded drivers without parasitics {}, 0 partly without {}, 1150 without that drive no load
    PASS insertion/core_clk: 5753 registers, latest 222.8 ps, earliest 189.0 ps (at most 250 ps)
    PASS skew/core_clk: 33.8 ps from 189.0 to 222.8 ps over 5753 registers (at most 80 ps)
    PASS hold_buffers: 5115 instances named hold<N>, 372.9 of 7709.3 um2 of standard cells, 4.84% (under 8%), masters: BUFx2_ASAP7_75t_R 5115
    PASS slvt: 2924 of 48038 standard cells with an _SL master, 6.1% (at most 35%)
    PASS utilization: 7766.5 of 11438.9 um2 of core, 67.9% (started at 58%)

The first routed run of the tree check failed its annotation item with 1,150
drivers without parasitics. They are the tree builder's 1,084 dummy loads
(``clkload<N>``, output unconnected) and 66 placement buffers whose output drives
nothing. None of them changes a delay, so the item now counts only drivers that
have a load on the timing graph.

Flat timing on a stand-in top
=============================

No netlist of the top exists yet, so flat timing was developed on a stand-in in
``build/h3/dev`` (not committed): the top's ports, the four heads wired to them as
in the RTL, one ``core_clk`` flop per head closing ``up_req_valid`` to
``dn_grant``, and one register file and one RAM on ``core_clk``. It was linked to
the routed head's ``6_final.v`` and ``6_final.spef`` and run in every mode and
corner with ``ESTIMATE=1``, since the stand-in has no SPEF::

    env MODE=func CORNER=slow TOP_NETLIST=build/h3/dev/top_final.v HEAD_NETLIST=$R/6_final.v \
      HEAD_SPEF=$R/6_final.spef ESTIMATE=1 sta -no_init -exit scripts/flat_timing.tcl

Each session took about 2.5 minutes in shift and 10 minutes in func, with 2.3 to 2.7 GB.
Most of the func time is spent reading the top's SDC, whose 22 ``at_mean_arrival``
calls each walk every register of the flat design. Every run ended with ``FAIL
estimate``. The figures below show what the script reports. The stand-in drives
``core_clk`` from the port into four heads and two macros without a tree, so its
``core_clk`` figures say nothing about the design.

=============  ====================  ====================  ============================
mode, corner   worst setup           worst hold            ``head_clk`` ports from the
                                                           source (output setup / input
                                                           hold)
=============  ====================  ====================  ============================
func, SS       -2.6 ps (head_clk_N)  -90.5 ps (core_clk)   +612.1 / -282.9 ps
func, FF       +52.2 ps              -92.8 ps (core_clk)   +844.8 / -175.9 ps
shift, SS      +710.8 ps             -342.3 ps (test_clk)
shift, FF      +928.5 ps             -165.2 ps (test_clk)
=============  ====================  ====================  ============================

Three of these misses come from the constraints and will be there on the real top:

* ``scan_in[4N+2]`` into head N's first link-side scan flop, a falling-edge flop,
  misses setup by 2.6 ps. The top gives the ``head_clk`` chains 40% of the period
  (800 ps) outside, while the head's own constraints give them 500 ps because the
  chain starts half a period early. The top's port buffer will add to the miss.
* In shift, one test clock drives both trees, so the head's ``head_clk`` to
  ``core_clk`` synchronizers (``u_sync_to_rd.meta[0]``, ``u_wr_pointer_sync.meta[0]``)
  get a hold check. The head alone misses it by 37.8 ps at FF (run record "mha_head:
  routed, and its first sign-off"). In the top, ``core_clk`` reaches the heads after
  the top's part of up to 300 ps and ``head_clk`` after at most 100 ps, so the miss
  grows by about that difference.
* ``scan_in[4N+3]`` goes straight to a rising-edge scan flop of head N, and its
  minimum input delay of 0 counts from the clock source at the top. The flop is
  clocked about 230 ps after the source, so the input misses hold by 282.9 ps at SS
  when nothing on the top adds delay, as on the stand-in. The real top must carry
  that delay in its port path.

In func, the top's constraints do not relate ``core_clk`` and ``head_clk_N``,
because no register of the top uses ``head_clk_N``. Flat, the heads' crossings
appear, so the script gives them the head's own bound (1,250 ps, no hold check).
The sign-off of the top alone counts the budgets of each head's link ports and
link-side scan ports from the clock source. Flat, ``at_mean_arrival`` finds the
heads' registers and takes one of them as reference, which would credit an output
and an input's hold with that register's arrival (228.6 ps at SS). The ``source``
items take that arrival off again.

The tree check with ``LEVEL=mha_top`` ran on the same stand-in and found every
item it looks for: 23,016 ``core_clk`` registers (four heads and the four stand-in
flops), the three SRAM clock pins apart from them, and each head's clock pins.
Driven straight from the port, the heads' ``core_clk`` pins see a slow edge, and
the head's own part of the insertion grows from 222.8 ps (measured from an
undriven pin) to 259.4 ps, over its 250 ps. The real top's tree will give a far
sharper edge, but the head-alone figure is the optimistic one of the two.

Failing runs
============

Every script was seen to fail on a bad input. Each run is the command of its
script given above, with the one input named in the table changed:

==========================  ===========================================  ==========================================================
script                      input                                        line printed (shortened)
==========================  ===========================================  ==========================================================
flat_timing                 the top's 6_final.v and SPEF (not built)     ``FAIL inputs: .../mha_top/base/6_final.v cannot be read``
flat_timing                 head netlist without ``hold10000``           ``FAIL spef/u_head0: ..., 6 messages {Warning 1648: ...
                                                                         instance hold10000:A not found.}`` (and u_head1..3)
flat_timing                 stand-in without ``u_head3``                 ``FAIL link/u_head3: no instance u_head3 in ...``
check_tree                  routed head, SPEF cut at 30 MB               ``FAIL spef: ..., 2 messages {[ERROR STA-1670] ... syntax
                                                                         error}``
check_tree                  SPEF with one name-map entry wrong           ``FAIL spef: ..., {[WARNING STA-1645] ... no name map entry
                                                                         for 999999999.}``
check_tree                  SPEF without one loaded net                  ``FAIL annotation: 1 loaded drivers without parasitics
                                                                         {_52242_/Y}, ...``
check_tree                  placed head without a tree, ``ESTIMATE=1``   ``FAIL insertion/core_clk: 5753 registers, latest 2967.8
                                                                         ps ...`` and three more
check_tree                  scheduled-sink file with ``u_a/CLK 40 ps``   ``FAIL inputs: ... line 2 is not one pin name``
check_tree, top             the top's files (not built)                  ``FAIL inputs: .../6_final.v (TOP_NETLIST) cannot be read``
check_cells                 head tree database without ``ESTIMATE=1``    ``FAIL inputs: ... 4_cts.odb has no routed signal net``
check_cells                 every other logic cell on its SLVT twin      ``FAIL slvt: 25481 of 48038 standard cells with an _SL
                                                                         master, 53.0% (at most 35%)``
check_cells                 database cut at 3 MB                         ``FAIL inputs: read_db ...: ORD-0054``, then openroad
                                                                         crashes on exit (139)
==========================  ===========================================  ==========================================================

Two faults of the scripts showed up in these runs. The first flat runs crashed
(signal 11) after the link items, because OpenSTA frees the paths that
``find_timing_paths`` returned at the next search, and the slack of the first was
read after the second. Each slack is now read at once. The SPEF with a wrong name
passed at first, because openroad prints ``[WARNING STA-1645]`` where sta prints
``Warning 1645:``. Both forms are now counted.

Not run on final data
=====================

The top has no netlist, SPEF or routed database yet, so ``scripts/flat_timing.tcl``
in both modes and corners, ``scripts/check_tree.tcl`` with ``LEVEL=mha_top`` and
``scripts/check_cells.tcl`` with ``LEVEL=mha_top`` have run only on the stand-in or
not at all. The top's SDC reference pins, the annotation of the top's SPEF and the
SRAM clock pins of the real floorplan are therefore unchecked. The scheduled-sink
list has been read only in its failing form, because no sink is scheduled. The head
was measured at the slow corner only, as the targets are stated there.

Logs of every run above are in ``build/h3/record``.
