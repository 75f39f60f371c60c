=======================================================
mha_top: the heads off the tree, repair at global route
=======================================================

The routed top of 5937efa (``14_top_routed_grid.rst``) left three causes open: its
registers spread 170.2 ps at global route, every clock path carried about 180 ps
of delay buffers, and setup read -292.0 ps at global route on wires that no
repair had touched. This run record follows the top on the current RTL (the
rtl-check fix of 9e0145e) with the views of the head rebuilt on it, from
synthesis to global route, in two trees. Figures are at the slow corner (SS,
0.63 V, 100 C) on the run's own parasitics unless a line says otherwise.

Synthesis and placement
=======================

``make top-place`` on the files of 14b9648 (RTL of 9e0145e): 55,523 cells
synthesized. The floorplan first stopped in ``top_macros.tcl``: with the rebuilt
head (77.846 um wide), the snap to the 0.144 um grid took a 11.9 um channel to
12.001 um, over the plan's 12 um, so the channels are now placed at 11.8 um.
Floorplan and placement then took 35 minutes at 8 threads.

Where the 180 ps came from
==========================

The tree builder splits ``core_clk`` into a macro tree, whose sinks were the 92
clock gates and the four heads' ``core_clk`` pins, and a register tree, and
balances the two with delay buffers. The heads' pins count with the insertion
that the head's timing view gives (184 to 229 ps), so the builder put eight
delay buffers (about 180 ps) at the root of the register tree, which every top
register and SRAM then carried, while the heads' pins, three buffers from the
port, still needed delay buffers of their own to reach the top's mean.

Tree 1: the heads' pins hung on the tree's root
===============================================

The heads' pins now come off the tree while it is built, as the SRAM pins do,
and are hung afterwards (``flow/scripts/top_head_balance.tcl``). A first scratch
tree on the old placement hung them, through one buffer each, on the builder's
first net: the pins came at 172.1 to 300.0 ps, the latest behind 202 um of wire
from one buffer (256.6 ps estimated). With repeaters every 60 um they came at
172.1 to 263.8 ps. Delay buffers after that net, meant to bring the top's
registers to the latest head, then delayed only the clock gates: the builder's
first net is the root of its macro tree, and its register tree hangs on the port
directly, so the gated registers went 250 ps late (334.5 to 603.5 ps after the
gates' balance) and the run was stopped.

The committed form (14b9648) hangs each head's pin on the port's own net
through repeaters, and puts the delay buffers on that net in front of both of
the builder's roots. ``make top-cts``:

==================================  =============================================
top registers before any balance    340.5 ps on average
heads' pins after their repeaters   latest 297.9 ps (head 3, 4 repeaters)
delay buffers on the port's net     4, top registers then at 499.8 ps on average
heads' pins after their own delay   275.2 to 297.9 ps, registers inside 462.7 to
                                    533.4 ps by the view
gates' balance                      35 gates delayed, 1 moved; registers 486.5 to
                                    591.3 ps
``cfg_clk``                         19 delay buffers, mean 491.0 ps
repair after the tree               14,185 hold buffers; setup +2.8 ps, hold
                                    +1.6 ps
==================================  =============================================

Global route of tree 1
======================

``make top-grt`` on 14b9648, with the global-route stage now repairing slew,
capacitance and timing on its own wires, and with the clock nets over 120 um
split first (three nets of the S2M dispatch's beat clocks, 151 to 175 um, two
buffers each). The route took 22 minutes and left 330 gcells over after 10
iterations (M4 146, M6 113, M2 47, the rest under 10). The clock's arrivals
after the route, before any repair::

    core_clk at the slow corner: 13973 registers from 512.2 to 605.8 ps, mean 533.6 ps
    cfg_clk at the slow corner: 87 registers from 503.5 to 509.4 ps, mean 506.0 ps

against 515.5 to 685.7 ps on the tree of 5937efa. A scratch copy of the same
tree routed without the split read 512.8 to 608.9 ps, so the split moved the
tail by 3 ps and most of the gain is the tree's. The latest registers were
``u_mc_port0.response_data[445]`` (605.8 ps) and a group of ``u_mc_port1``
registers at 598.2 ps.

The repairs on global-route parasitics:

==========================  ==================================================
step                        result
==========================  ==================================================
``repair_design``           251 slew violations; 462 buffers in 248 nets, 7
                            cells resized; 771 s
``repair_timing`` setup     436 endpoints from -206.2 ps (the buffer macros'
                            write data) to +2.0 ps: 98 cells resized (79 by
                            threshold voltage), 13 buffers in, 11 out; under
                            10 minutes
``repair_timing`` hold      1,093 endpoints from -48.7 ps, most of them the
                            buffer macros' write data; at about three
                            endpoints a minute it had reached -39.8 ps after
                            30, and the run was stopped
==========================  ==================================================

Setup now closes at global route without any change to the RTL: the miss into
the buffer macros was the wires, and no pipeline stage is called for. Hold
repair on global-route parasitics estimates each changed net again and would
have taken hours, so the stage now repairs setup only, and hold is left to the
ECO round on the routed database.

Two faults of tree 1
====================

The clock path of the latest register, on the scratch copy's global routes,
shows both::

    core_clk (in)                               5 loads  45.1 fF  slew 347.9  162.3 ps
    ...
    clkbuf_leaf_133_core_clk_regs/Y (BUFx12)   17 loads 164.6 fF  slew 173.9   72.1 ps
    u_mc_port0.response_data[445]/CLK                              slew 214.3   41.6 ps

* The heads' first repeaters stood 60 um from the port, so the port's own
  driver (the SDC's BUFx2 on every input) carried four 60 um stubs:
  162.3 ps to its first buffer, against 69 ps on the tree of 5937efa. The first
  repeaters and the delay buffers now stand at the port.
* ``clkbuf_leaf_133_core_clk_regs`` carries six regfile clock pins (hazard ways
  0 and 1, sharer word 1) of 25 fF each. Each SRAM's clock pins now hang on the
  net above their nearest leaf, through one buffer of their own beside the
  leaf's buffer (``flow/scripts/top_cts_post.tcl``).

Tree 2
======

The first try of the second form (files of 1ad8d25 before its last change) hung
the SRAMs' clock pins on the nets above their leaves, but ``insert_buffer``
found none of the pins by the names it was given and inserted nothing, without
a message: six SRAM pins stood on one net of 184.6 fF, and on placement
parasitics its registers reached 716 ps and setup read -107.6 ps before repair.
The buffers are now made in the database, and the clock split counts each net's
loads after its buffers. ``make top-grt`` on 1ad8d25 rebuilt the tree:

==================================  =============================================
top registers before any balance    340.4 ps on average
delay buffers on the port's net     9, top registers then at 485.8 ps on average
heads' pins                         263.9 to 273.9 ps (3 to 5 repeaters and 3 to
                                    7 delay buffers), registers inside 451.5 to
                                    509.3 ps by the view
SRAM clock buffers                  14, one for each SRAM
gates' balance                      35 gates delayed, 1 moved; registers 472.3 to
                                    524.3 ps (52.0 ps), 451.5 to 524.3 ps (72.8
                                    ps) with the heads'
==================================  =============================================

against 487.1 to 562.3 ps on the tree of 5937efa and 486.5 to 591.3 ps on tree
1, all on placement parasitics. ``cfg_clk`` got 19 delay buffers (mean 491.0 ps
against ``core_clk``'s 491.7 ps). Before the tree's repair setup read +49.6 ps
and hold -90.3 ps; the repair inserted 12,691 hold buffers (14,185 on tree 1)
and left setup +19.2 ps and hold +1.6 ps.

Global route of tree 2 took 18 minutes and left 38 gcells over after 10
iterations (M6 26, M4 7, the rest 2 or fewer), against 330 on tree 1. The
clock's arrivals after the route, before any repair::

    core_clk at the slow corner: 13973 registers from 498.1 to 596.9 ps, mean 520.7 ps
    cfg_clk at the slow corner: 87 registers from 503.5 to 509.4 ps, mean 506.0 ps

The mean came down by 12.9 ps and the latest register by 8.9 ps against tree 1,
but the spread is 98.8 ps against 80 allowed and the latest stays 1.9 ps past
595 ps: the earliest registers are now a snoop-queue entry (498.1 ps), and the
latest the same group of ``u_mc_port1`` registers as on tree 1 (596.8 ps on tree
2, 598.2 ps on tree 1, 608.9 ps on tree 1 without the clock split), which moves
with the tree's root but not with its fixes, so its own branch is the next to
read. The stage's repairs on tree 2: ``repair_design`` found 206 slew
violations and inserted 368 buffers in 205 nets (546 s); setup repair took 317
endpoints from -175.3 ps to +4.4 ps (106 cells resized, 93 of them by threshold
voltage; 14 buffers in, 18 out, one gate cloned). The stage's final report and
its database were still being written when this record was committed.

What comes next
===============

* Read the clock path of the ``u_mc_port1`` group and of the earliest snoop-queue
  entry on tree 2's global routes, and fix their branches at the tree.
* Route tree 2's global-route database, finish, write the views, run the ECO
  round for hold, and run the whole sign-off of the top with our own checks.

