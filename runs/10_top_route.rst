==================================
mha_top: global and detailed route
==================================

These runs take ``mha_top`` on the regfile-row floorplan (commit 3ac3d50) from its
clock tree (``4_cts.odb``, 82,661 cells with taps) through global and detailed
routing, with the routed head's views (``eco2``). The tree's database and every
earlier stage came from the build cache, with stamps that match the committed
files. Each global route ran on one thread (the router's overflow iterations are
serial), beside one or two other runs on the machine's 15 cores.

Global route
============

The first global route with the tree (``-congestion_iterations 50``) came down
to 198, 21 and 5 overflowing gcells after 10, 20 and 30 extra iterations and was
still running at 38 when the session stopped. Its rerun on the same files retraced
it exactly (the congestion reports after 10 and 20 iterations are equal to the
byte) until it was stopped at 28. The iterations grow longer as they go:

==========  ============  ===================
iterations  overflow      minutes for the 10
0 to 10     198           13
10 to 20    21            27
20 to 30    5             37
30 to 38    not reported  44 (for 8)
==========  ============  ===================

The last overflows sit at two spots, each one track over: in the band above head
2's core-side ports (x 244 to 255 um, y 157 to 175 um) and under the west end of
the regfile row (x 217 um, y 239 to 251 um). Over the whole top the layers are
about a quarter used.

``flow/scripts/top_grt_pre.tcl`` meant to give M6 15% of derating instead of 25%,
but it set the range after M6, which put M6 back to 25%. With the order fixed the
congestion reports came out equal to the byte again, so M6 was not what bound.

The route now stops after 20 iterations with ``-allow_congestion`` and leaves
the single-track overflows to the detailed router, whose own violation count is
the check (commit 9fd3ca3). That run ended in 54 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1918966        591006           30.80%             1 /  0 /  9
    M6             1609405        462517           28.74%             1 /  0 /  1
    Total         10833561       2720142           25.11%             2 /  0 / 10
    [INFO GRT-0018] Total wirelength: 1777884 um

Repairs at global route
=======================

The flow's repair after global routing found 381 slew and 5 capacitance
violations and fixed them with 515 buffers and 26 resized cells in 22 minutes.
Its incremental route of the changed nets then ran the extra iterations again
over the whole top, since the overflow was still there, and had not ended after
more than an hour, with the timing repair and a second incremental route still to
come.
