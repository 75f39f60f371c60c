=====================================================
mha_top: the heads off the tree, repair at global route
=====================================================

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

Not yet measured when this record was written.
