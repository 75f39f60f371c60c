=================================================
mha_top: scan chains by clock gate, six chains
=================================================

The top of cb21c30 stitched its chains by location alone, with three
``core_clk`` chains of 4,655 and 4,656 flops. A serpentine through every flop
of a domain passes from one clock gate's flops to another's at almost every
step, and each such link joins two branches of the tree whose arrivals differ.
The flow's hold repair after the tree then buffers those links. On the top of
cb21c30 (the signed build, built on the head's clock-tree views) we counted in
a scratch session, walking back from every scan input to the flop that drives
it:

=====================================  ==================  ==================
figure, top of cb21c30                 after the tree      routed, ``eco``
=====================================  ==================  ==================
flop-to-flop scan links                14,046              14,046
links joining two clock groups         4,727               4,727
hold buffers, all                      12,558              14,431
hold buffers on links across groups    2,225               3,195
hold buffers on links within a group   121                 227
=====================================  ==================  ==================

A group is the flops behind one clock gate, or those on a clock's free tree.
The top has 94 of them: 92 clock gates, the ``core_clk`` free tree (8,735 flops)
and ``cfg_clk`` (83 flops). The flow's scan-link hold pass after the tree put
2,348 buffers on 1,973 endpoints::

    [INFO RSZ-0046] Found 1973 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2348 hold buffers.

The fix
=======

``SCAN_ORDER = clock_gate`` keeps each group in one stretch of a chain
(commit 08e7ae2). The stretch is walked from each flop to the nearest one left
and then shortened by 2-opt moves within 30 positions, and the next group is the
one with the flop nearest the end of the last. The head keeps its order by
location: restitched on its placed database of cb21c30 in a scratch session, the
old and the new script wrote the same order and the same netlist.

The top also gets six ``core_clk`` chains on ``scan_in``/``scan_out`` 16 to 21
and its ``cfg_clk`` chain on 22 (commit 24cec1a), so that no chain is longer than
the heads' longest (2,940 flops). The specification derives the count, in
section Scan chains.

The run
=======

``make top-place NUM_CORES=4`` from an empty build folder on commit 24cec1a,
with the signed head's views, in about 26 minutes (synthesis and floorplan 6,
placement 20), then ``make top-cts NUM_CORES=4`` in 23 minutes. The stitcher
took 8 seconds::

    [INFO FLW-0920] Chain 16 (core_clk): 2327 flops, 0 falling-edge, 0 links between clock groups
    [INFO FLW-0920] Chain 19 (core_clk): 2328 flops, 0 falling-edge, 14 links between clock groups
    [INFO FLW-0920] Chain 21 (core_clk): 2328 flops, 0 falling-edge, 59 links between clock groups
    [INFO FLW-0920] Chain 22 (cfg_clk): 83 flops, 0 falling-edge, 0 links between clock groups

For the order by location we restitched the same placed database with the
script of ab5a11c in a scratch session, once with the old chain map and once
with the new one. Both give the same links, since a chain boundary is no link.

=====================================  ==================  ==================
figure, placed top of 24cec1a          order by location   by clock gate
=====================================  ==================  ==================
``core_clk`` chains                    3 of 4,655 to       6 of 2,327 to
                                       4,656 flops         2,328 flops
links joining two clock groups         4,786               92
estimated wire, ``core_clk`` chains    26,091 um           30,293 um
estimated wire, ``cfg_clk`` chain      394 um              268 um
=====================================  ==================  ==================

The wire is the stitcher's estimate: the Manhattan distance between the
origins of consecutive flops, without the port wires. Because the flops of two
groups are often interleaved (the low and high halves of a write assembly), a
chain covers that area twice, which costs about 16% more wire. A serpentine per
group, tried first, came to 38.5 mm on the placement of cb21c30 and was dropped.

After the tree, on the signed head's views:

=====================================  ====================  ====================
figure after the tree                  cb21c30 (head's       24cec1a (signed
                                       tree views)           views)
=====================================  ====================  ====================
hold buffers, functional pass          10,210                11,494
hold buffers, scan-link pass           2,348 (1,973          227 (210 endpoints)
                                       endpoints)
hold buffers, all                      12,558 (7.84%)        11,721 (7.35%)
hold buffers on links across groups    2,225                 28
hold buffers on links within a group   121                   200
setup and hold after repair            +40.3 ps, +1.3 ps     +20.1 ps, +1.7 ps
``core_clk`` registers                 507.2 to 575.2 ps     452.6 to 521.1 ps
=====================================  ====================  ====================

The shares are our cell check with ``ESTIMATE=1``, which fails on an unrouted
database by design, so they are estimates. The scan-link pass lost 90% of its
buffers. The functional pass, which runs with the scan inputs' arcs disabled,
grew by 1,284, and the two tops differ in the head views and in their trees, so
that part of the difference is not the chains'.

Checks on the placed top
========================

- ``scripts/check_floorplan.tcl`` on ``3_place.odb`` with the top's and the
  head's chain reports: 26 of 26, among them the new items ``pins/scan`` (47
  pins on the west edge), ``chain_setting``, ``chains`` (six ``core_clk``, one
  ``cfg_clk``) and ``chain_length`` (2,328 against 2,940). Each new item was seen
  to fail: ``chains`` and ``chain_length`` on the chain report of cb21c30,
  ``chain_setting`` on the config of ab5a11c, ``chain_length`` without
  ``HEAD_CHAINS``, ``chains`` on a report with an unreadable line, and
  ``pins/scan`` on a copy with ``scan_in[16]`` moved to the north edge.
- ``scripts/shift_sim.sh top`` with the netlist of ``3_place.odb`` and the
  signed head's (``eco2``): ``SHIFT PASS: 23 chains``, 256 bits through each, in
  8 minutes. With chain 19's length one short in its table it failed at cycle
  2,327.
- ``signoff run signoff/mha_top.toml --only lock,design,bench``: design 14 of
  14, bench 19 of 19, ``lines_per_kcycle`` 999; lock N/A, since the work tree
  has no lock folder beside it.
- ``signoff run --early`` on ``1_2_yosys.v``: exceptions 3 of 3, constrained 19
  of 19, sdc 27 of 27; on ``3_place.odb`` the same and placement 2 of 2.
- ``scripts/reset_x_check.sh`` passes with the 23-bit ``scan_out``.

Not run
=======

Global and detailed routing, the ECO round and any sign-off timing of this top
were not run, so its routed hold-buffer share and its shift-mode timing are
unknown. The head's flow was not run again. The stitcher's order does not aim
the chains' ends at their ports on the west edge, so the port wires of the
chains that start or end in the east of the die are long and are not in the
estimate.
