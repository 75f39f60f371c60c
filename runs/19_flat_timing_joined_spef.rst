=================================================
mha_top flat with its heads on one joined SPEF
=================================================

Our flat timing (``scripts/flat_timing.tcl``) and tree check
(``scripts/check_tree.tcl``) read the routed top of cb21c30 (``eco``) with the head
of ``eco2`` that its sign-off run used. Until now they read the head's SPEF under each
instance path and the top's SPEF beside it. OpenSTA keeps one parasitic network per
net, and a net that crosses a head's edge is two nets in the two files, the top's net
and the head's port net, joined at the head pin. Only one side's network was kept, so
5,537 nets were partly annotated and the scripts' annotation item failed. On the worst
flat ``core_clk`` hold path of run record 17, ``u_head2`` ``up_reg_rdata[4]`` into
``u_reg_bus.head_rdata[68]``, the timer saw 0.6 fF and no wire.

The fix
=======

``scripts/spef_merge.py`` writes one flat SPEF (``make flat-spef``, into the build
folder). Each boundary net becomes one ``*D_NET`` under the top's name, with the
top's network up to the head pin and the head's network from its port to its cells,
joined at the pin's node. The head's names go under ``u_head0`` to ``u_head3``. The
script reads the joined nets back and fails when a net's total or summed
capacitance differs from the sum of both sides, or when its resistors leave a pin
apart. Both scripts now read this file alone (``FLAT_SPEF``).

On cb21c30 the script joined 5,537 nets over 5,656 head pins (45 top nets reach 3 or
4 heads), with each net's capacitance equal to the sum of its parts within 2.2e-15.
Both scripts read the file with no message, and the annotation item passes:

::

   PASS spef: build/flat/mha_top_eco.spef, 0 messages
   PASS annotation: 0 loaded drivers without parasitics {}, 0 partly without {}, 5875 without that drive no load

The example net now carries 32.17 fF of wire (31.27 fF of the top's, 0.90 fF of the
head's). In a timer session of its own on the same files, its path reads 70.2 ps of
wire and +26.3 ps of slack at FF, where the head's timing model with the top's
extraction gave +26.2 ps.

Each check was seen to fail on a bad input:

- The joined SPEF without ``u_reg_bus.up_reg_rdata[68]`` fails ``annotation`` in
  ``flat_timing`` (1 loaded driver without parasitics, ``u_head2/output1245/Y``), and
  that path then reads -57.1 ps at FF.
- The same net with the top's side alone, as the two files gave it before, fails
  ``annotation`` in ``check_tree`` (1 partly without).
- A head SPEF with the resistor to its ``up_reg_rdata[4]`` port removed stops
  ``spef_merge.py`` (4 joined nets with 3 pins in 2 parts).

``flat_timing`` now also runs the typical corner. Each group's line names its worst
path and counts the violated endpoints by the side of the head edge where they start
and end, and the arrival and slew at each head's clock pins are printed.

Results
=======

Every mode and corner ran on the scripts of ff481dd, four at a time, each in 3 to 9
minutes and under 4 GB, with the commands that ``make signoff-top`` gives, on the
signed files rather than through make:

::

   python3 scripts/spef_merge.py --top TOP/6_final.spef --block HEAD/6_final.spef \
       --instance u_head0 --instance u_head1 --instance u_head2 --instance u_head3 \
       --out build/flat/mha_top_eco.spef
   env TOP_NETLIST=TOP/6_final.v HEAD_NETLIST=HEAD/6_final.v FLAT_SPEF=build/flat/mha_top_eco.spef \
       MODE=func CORNER=fast sta -no_init -exit scripts/flat_timing.tcl
   bash scripts/flat_excerpt.sh "..." LOGS... > runs/flat_timing_cb21c30.txt

The result lines are in ``runs/flat_timing_cb21c30.txt``. In ps:

================================  ========================  ==================================
figure                            one side each             joined SPEF
                                  (run record 17)
================================  ========================  ==================================
func SS setup                     -29.1 (core_clk, 3),      -29.1 (core_clk, 3),
                                  -20.7 (head_clk_3)        -16.5 (head_clk_2),
                                                            -57.6 (head_clk_3)
func SS hold, core_clk            -83.8 (791)               -5.0 (5, all from head outputs)
func TT hold, core_clk            not run                   -6.8 (12, 6 from head outputs)
func FF hold, core_clk            -68.7 (1,619)             -27.3 (387, 81 from head outputs)
func FF hold, each head_clk       -0.2 (1 a head)           +1.0
func scan_in hold, heads 1 to 3   -21.1, -168.4, -134.8     +36.3, +111.8, +317.6 (SS),
                                  (SS)                      +24.7, +123.4, +286.5 (FF)
shift hold                        -210.8 (506) SS,          -223.0 (443) SS,
                                  -168.1 (1,405) FF         -189.9 (512) TT,
                                                            -174.1 (1,153) FF
heads' core_clk registers from    440.4                     464.2
across the hierarchy              195.1                     171.4
heads' core_clk pins              255.7 to 280.2            272.3 to 296.4 (at most 300)
================================  ========================  ==================================

Each head's ``head_clk`` hold at FF is +1.0 ps on the same path as in the head's own
sign-off (``u_rwd_fifo.g_entry[4].entry_data[130]`` into
``g_entry[11].entry_data[132]``, a scan link inside the head), so the flat view asks
no more hold margin of the head. Flat, ``head_clk`` reaches the head's first buffer at
22.9 to 26.4 ps with 28.2 to 29.3 ps of slew from the top's BUFx12, while the head's
sign-off drives its port from a BUFx2 (19.2 to 22.2 ps, 39.4 to 41.0 ps of slew).
The ``core_clk`` pins are reached at 162 to 210 ps with 27 to 35 ps of slew. Both
offsets are common to launch and capture inside the head.

The functional ``core_clk`` hold misses from the heads' outputs are few and small:
5 at SS (worst -5.0 ps, ``u_head2/u_write_order.up_wdata[47]`` into
``g_assembly[2]``) and 81 at FF (worst -6.7 ps, ``up_wdata[235]`` into the same
register, the endpoint that the sign-off reads at -1.0 ps). The other 306 at FF start
at the memory controllers' inputs. Their budget counts from the register nearest the
mean ``core_clk`` arrival. Flat, that mean includes the heads' 23,012 registers, so
it picks a register in ``u_head3`` (317.5 ps at FF), where the top alone picks one
of its own (``u_transaction_table.head_count[3][3]``). These misses belong to the
flat reference and not to the top's wiring.

The scan inputs of heads 1 to 3 now meet hold, because the top's wire to each head
pin is timed. That wire is long: ``scan_in[15]`` reaches ``u_head3/wire5065`` with
1,135 ps of slew at SS. ``scan_in[10]`` and ``scan_in[14]`` miss setup by 16.5 and
57.6 ps into ``u_rwd_capture.q[26]`` (a falling-edge register), but flat their
budget counts from a head register at 262.5 ps, where the top's own counts from the
clock source, and from there both pass by more than 200 ps. Only output setup and
input hold are counted again from the source (the ``source`` items).

A timer session of its own on the same files (functional, SS) found 185 pins inside
the heads over the 320 ps slew limit. Every one is the first cell on a head port net,
which neither the head's sign-off (a BUFx2 at each port) nor the top's (the head's
timing model) sees.

Shift hold still misses inside the heads (116 endpoints, the worst into the first
flop of a ``core_clk`` synchronizer, since the heads' ``core_clk`` pins arrive about
250 ps after their ``head_clk`` pins under the one test clock) and from their outputs
into the top.

Not run or not checked
======================

Each mode and corner ran on the scripts of ff481dd, and once before on the same
scripts less one comment, with the same figures. Only ``sta`` 3.1.0 ran them, and
OpenROAD's timer has not read the joined SPEF. Coupling capacitance is grounded, as before. The capacitance
comparison in ``spef_merge.py`` guards its own writer, and no input can make it
fail. The slew count above comes from a timer session of its own, and no check of
ours makes it. SRAM figures rest on the typical-only macro models and are estimates.
