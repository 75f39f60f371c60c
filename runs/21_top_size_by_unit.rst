===================================================
mha_top and mha_head: synthesized cells by unit
===================================================

The flow's synthesis flattens both levels, and after mapping most cells carry a
generated name, so the size figures had no breakdown by unit. ``make
cells-by-unit`` (commit ae83315) synthesizes each level a second time through
the flow's own synthesis script with the same sources, libraries, cell
restrictions and mapping, but with every module kept (``SYNTH_HIERARCHICAL``,
``SYNTH_MINIMUM_KEEP_SIZE`` 0). It then runs the sign-off's size check on the
flow's netlists and writes ``runs/cells_by_unit.txt`` with
``scripts/cells_by_unit.py``.

We ran it at commit b1b507f, whose RTL is that of 5f43c21. Both flat netlists
are the same, byte for byte, as the signed head's (eco2, signed on 9e0145e)
and as the synthesis of the top that is now being rebuilt on this RTL. The
head reads as before. The top's size check fails::

    FAIL  size         1 of 2 items passed, 19 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            fail cells: 58323 cells (at most 54000), buffers and ties aside; 36000 planned
            note: cells inside mha_head are not counted
    figures: synth_cells=64452 logic_cells=58323 registers=16116

With the row ``mha_top:size`` in the pending list it reads ``open: size``.

Cause
=====

To see where the growth came from, we synthesized the RTL of cb21c30 the same
way in a scratch build (its own checkout, the flow files of cb21c30, both
syntheses and the size check) and counted it with the script of b1b507f. The
size check gave 55,505 and 49,868 cells, the figures of the whole sign-off run
on cb21c30, so the scratch build matches the signed one.

=================================  ===========  ===========
top, cells                         cb21c30      5f43c21
=================================  ===========  ===========
request pipeline                   18,293       18,289
S2M dispatch (4)                   10,421       10,430
write assembly (4)                 5,640        10,252
transaction table                  7,620        7,420
write buffer                       5,715        5,715
MC port 0                          5,672        5,705
MC port 1                          5,652        5,681
register bus and port              1,344        1,344
top registers, header store        87           87
synchronizers and own logic        116          119
all units, every module kept       60,560       65,042
flops of the units                 14,062       16,118
flat synthesis (synth_cells)       55,505       64,452
size check count (logic_cells)     49,868       58,323
=================================  ===========  ===========

The write assembly's second line slot per head (commit 29bc4af) added 4,612
cells by unit, 2,056 of them flops, and no other unit moved by more than 200.
The flat count grew by 8,947, nearly twice as much. On cb21c30 the flat
synthesis came out 5,055 cells (9.1%) below the sum of the units, and on the
current RTL only 590 (0.9%) below it. By cell type, the flat netlist of the
current RTL has 2,082 more NAND2, 1,947 more inverters, 1,171 more AND2 and
1,154 more OA21 than that of cb21c30, and 2,699 fewer OAI22. We have not traced
which logic the older flat netlist shared or simplified across units, and what
changed it.

Fix
===

None yet. The miss stands in ``signoff/pending`` under ``mha_top:size`` with
its figures, and the specification's section "Levels and sizes" gives both
levels by unit against the plan. Nothing was padded or cut.

Not run
=======

The whole sign-off run of the rebuilt top has not been made, so its own
``size`` figure is still to come. It will read the same netlist. The by-unit
counts of combinational cells come from the second synthesis and not from the
flow's netlist, whose flops alone carry their unit's name. The flops agree by
unit to within 2 (two flops of ``u_pipe`` merged in the flat netlist). The
cell-type comparison above was made by hand from the two synthesis reports and
is not part of the script.
