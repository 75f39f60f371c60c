=====================================================
The top's tree stage and the memory controllers' hold
=====================================================

The top was rebuilt from synthesis on the RTL of review row T12 and the head
signed at 0cd76cc (its views committed at aebd296), 12 threads, in the build
cache. Synthesis, floorplan with the grid's DRC and placement ran as on
41196c8. The tree stage then stopped three times before it passed, and each
stop came from the same place: the hold repair of the memory controllers'
response data inputs.

Why the MC inputs need so much hold
===================================

Every input ``mc*_rsp_*`` has a budget of 0 ps minimum from the register at
the mean ``core_clk`` arrival (the specification's port limit allows no more).
The 5% derates then act on some 480 ps of clock on both sides, and a port
path earns no common path credit, so the launch reads the reference register
early and the capture reads its own register late. On the first tree the
worst path at SS was::

    clock arrival at the reference u_mc_port0.pick_pointer[3]     439.3 ps (early)
    data at u_mc_port1.response_data[65]/D                        461.0 ps
    clock arrival at u_mc_port1.response_data[65]/CLK             555.1 ps (late)
    slack                                                        -110.7 ps

The capture register was one of the top's latest, on a leaf below
``clkbuf_6_63__f_core_clk_regs``, which stood 40 um from its 21 leaf buffers
(148.9 ps of slew at the farthest on the placement estimate).

Three stops, three changes
==========================

=====================================  ========================  =========================================================
tree stage of                          hold repair               result
=====================================  ========================  =========================================================
f2fde2f (reference read before the     -110.7 ps, 12,555 hold    stopped: 286 hold buffers not placed (DPL-0036)
balance)                               buffers
the same, constraints read after the   -103.3 ps, 11,848         stopped the same way
balance (scratch, 4 threads)
1a8c5a1 (far clock buffers moved,      -112.9 ps, 12,819         passed: setup -69.6 ps after legalizing up to 49.7 um
legalizer reach widened)                                         away; global route stopped (below)
94eb767 (HB delay cells freed for      -112.9 ps, 4,878 (4,635   passed: setup -3.3 ps, hold +0.4 ps, farthest cell
the functional hold pass)              HB4xp67)                  moved 21.3 um
=====================================  ========================  =========================================================

The first change reads the flow's constraints again after the gates', heads'
and ``cfg_clk`` balance, so that ``at_mean_arrival`` picks its reference at
the balanced mean (``u_transaction_table.g_id[119].state[1]`` in place of
``u_mc_port0.pick_pointer[3]``, 39 ps early). It was right but gained only
7 ps. The stage's log line for the reference prints every pick of the
session, the first one included.

The second moves clock buffers that stand far from their loads before the
balance (``flow/scripts/top_clock_far.tcl``, shared with the move before
detailed routing). Twelve qualified, the worst ``clkbuf_6_58__f_core_clk_regs``
at 109.9 ps of slew and 73.2 um from its loads' centre. The buffer above the
late MC1 leaves was not among them, since its load slew on the placement
estimate stayed under the 60 ps limit when the step ran, and the MC1
registers stayed the latest. The same commit let the legalizer after the
repair reach 1,500 um, in the belief that its argument counted sites; it
counts microns, and the farthest cell moved 49.7 um.

Where the buffers went on the tree of 1a8c5a1, traced from each hold buffer
to the register it feeds:

===================================  =============
path                                 hold buffers
===================================  =============
``mc1_rsp_data`` into u_mc_port1      3,263
``mc0_rsp_data`` into u_mc_port0      2,657
into the write buffer macros          1,441
other                                 5,458
all                                   12,819
===================================  =============

The MC buffers stood in two tiles of 50 x 40 um at the north-east and
north-west corners (2,047 and 1,135 in the densest tile of each), and global
route on that tree overflowed in 2,326 gcells (M6 683, M4 555) and stopped on
39 cells that ORFS's legalizer after ``repair_design`` could not place
(DPL-0036). The clock routes themselves were sound: with the clock nets' own
routes the registers spread from 481.1 to 540.7 ps (mean 499.6 ps), against
up to 678.2 ps on the route of every net.

The third change lets the functional hold pass use the platform's HB delay
cells, which its dont-use list bars together with every ``*xp*`` cell, and
bars them again after the pass. The same repair then took 4,878 cells, 4,635
of them HB4xp67, with 0.7% more cell area, and the legalizer's reach is now
60 um.

Global route
============

On the tree of 94eb767 the global-route stage (clock nets routed alone first,
their routes kept) ended with 274 gcells over after 10 iterations, the fewest
of any rebuild (338 on the tree of 41196c8, 2,326 on that of 1a8c5a1)::

    M2             1939858        554883           28.60%             2 /  1 / 48
    M4             1920385        606076           31.56%             5 /  0 / 58
    M5             1925461        373300           19.39%             0 /  2 / 46
    M6             1606030        500223           31.15%             5 /  0 / 107
    Total         10817456       2712949           25.08%            12 /  9 / 274

``repair_design`` buffered 190 nets (204 slew and 20 capacitance misses) and
left setup at -148.8 ps, into the bank-0 buffer macro's write data, and the
setup repair took it to +1.9 ps (TNS 0) on global-route parasitics. With the
clock nets' own routes the ``core_clk`` registers spread from 485.3 to
544.9 ps (mean 503.7 ps), against 512.4 to 699.8 ps on the route of every net.
The latest are still u_mc_port1's. The move before detailed routing then
found the buffer above them, ``clkbuf_6_63__f_core_clk_regs``, at 143.6 ps of
slew on the global routes (under 60 ps on the tree stage's placement
estimate, which is why the tree stage left it) and moved it with two others,
which took the registers to 485.3 to 537.3 ps (52.0 ps)::

    [INFO FLW-0943] clkbuf_6_63__f_core_clk_regs (clknet_6_63__leaf_core_clk_regs, 21 loads): 143.6 ps of slew, its loads' centre 69.8 um away
    [INFO FLW-0940] core_clk at the slow corner: 14523 registers from 485.3 to 537.3 ps, mean 502.8 ps

Detailed routing and the final report
=====================================

The detailed router kept the clock nets' guides and finished clean in 60 min at
14 threads: 57,703 violations after the first pass, 11,040, 9,553, 388, 60 and
on to 0, with 1,560,389 um of wire, 17,251 um of it on M7, and the reserved
M7 tracks empty::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0940] 8345 M7 signal shapes, none within 0.048 um of a reserved track

The flow's final report on the routed top (run ``base`` of 94eb767, its own
extraction) reads setup -92.59 ps (TNS -8,411.06 ps) and hold -23.55 ps, the
hold misses at scan inputs into functional D pins, which the flow's
constraints leave free of scan_en (the ECO rounds repair shift hold). The
worst setup path runs from ``u_write_spare.line_id[0]`` into the write data of
``u_write_buffer.g_bank[1].u_high``, whose SRAM clock buffer hangs on
``clknet_6_63__leaf_core_clk_regs``. Moving that net's driver before detailed
routing made the macro's clock earlier, after the global-route stage had
repaired these paths to +1.9 ps on the later clock, so the move cost this
path group its setup. The move belongs before the global-route stage's
repair, or the macro's clock needs its own balance after the move.

Not done
========

The routed top has not been through its ECO rounds, GDS views or the
sign-off. The HB cells routed clean but have not been through the kit's DRC
deck on this design. The clock arrivals after detailed routing were not
measured on extracted parasitics. The late MC1 leaves
are not fixed at their cause: a useful-skew offset for the MC port registers,
or a leaf tree of their own near the mean, would take most of this hold away.
The tree stage's own figures come from placement parasitics only.
