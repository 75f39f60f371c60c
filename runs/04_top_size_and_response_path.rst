=====================================
mha_top: size and response path
=====================================

The top's synthesized netlist was over the sign-off's size bound, and its
placed timing had one long path of its own. The size check had counted 59,047
cells against 54,000 (1.5 times the specification's 36,000), heads and SRAM
macros excluded. At placement, with ideal clocks at the slow corner, the top's
worst own path (-102.7 ps) ran from ``u_mc_port1.response_valid`` through about
20 logic levels and 5 repeaters to the write-data pins of a bank-1
``fakeram7_64x256``.

Cause
=====

We synthesized the top with Yosys, once per module with the hierarchy kept and
once flat with the flow's own settings (the flow's Makefile on
``flow/mha_top/config.mk``, stopped after synthesis), heads and macros as black
boxes. Three things stood out.

* Inverters. The flops that the flow maps to have only an inverted output
  (``DFFHQNx1``, since ``DFFHQx4`` has no scan twin and is not used), so every
  wide register that feeds a port, another register or a select tree costs an
  inverter per bit. The flat netlist had 8,726 inverters next to
  13,962 flops. The worst were the MC ports' B-stage data and request data
  (512 bits each, per port) and the head-bound S2M data (256 bits per head).
* Selects written as priority chains. The S2M dispatch built its output from
  an if-else chain with zero as the default, and the queues read their front
  entry with an indexed select. Yosys and ABC mapped both with two to three
  cells a bit.
* The wait conditions. Each waiting head selected its set's four valid flops
  with a 64-way select, 16 of them in all, which cost about 1,700 cells.

The long path came from the write buffer's arbiter. The bank choice for an
assembled line waited for the MC port's read request, the read request came
from the table lookups of stage A, and those were selected by the response
register. The chosen line then fanned out to 512 data bits.

Fix
===

* The MC ports keep the B-stage line and the request data inverted, and the
  dispatch keeps ``dn_s2m_data`` inverted, so those flops drive their loads
  without an inverter. The write assembly loads each beat straight from the
  boundary into its half of the line, so beat 0 is no longer copied from the
  input register.
* Selects with one-hot sources are written as AND and OR: the dispatch output
  and its completion and BIConflict queues, the snoop queues, the snoop
  table's finished slot and the assembly's front ID.
* Each waiting head keeps a copy of its set's four valid bits, loaded from the
  P3 row at the refusal and updated with the same writes and releases as the
  valid flops. An assertion checks in every cycle that the copy equals the
  flops.
* The write buffer grants, in this order: the port's spill, its registered read
  for a write issue, a retried line and one assembled line. A write issue now
  reads its line in its own stage (B) and loads the MC request register one
  cycle later (C), so its read always gets the bank. The spill and the issue
  read have flops of their own, and the front ID's bank of each assembly has a
  flop too, so the line choice starts from registers. A retried line, which is
  requested from stage A, can only hold a line back by one cycle.

The first attempt put lines ahead of every port read. It cut the path but
cost 9 lines per 1,000 cycles (991): about 30% of the port's reads lost their
bank and were picked again. Keeping retried lines behind lines made it worse
(927), because each lost retry wasted a head slot that it had claimed and
caused more spills. The order above gives 999.

Result
======

Both columns are from the flow's synthesis with the same settings. The before
column used a Liberty view of the head with its pins only, because the head's
views did not exist yet. The after column was run with that view and with the
head's own views, and both gave the same counts. Logic levels are counted by
OpenSTA on the synthesized netlists with ideal clocks and no wires.

===========================================  ===========  ===========
figure                                       before       after
===========================================  ===========  ===========
cells without buffers and ties (size check)  59,759       49,051
all mapped cells, heads and macros excluded  64,989       54,482
flops                                        13,962       14,060
inverters                                    8,726        3,128
top's own cell area (um²)                    about 8,600  about 8,100
response registers to buffer macros          18 + 5 buf   10 + 5 buf
write assembly to buffer macros              14 + 2 buf   11 + 2 buf
transaction table to buffer macros           18 + 3 buf   12 + 3 buf
response registers to any flop               20 + 4 buf   14 + 4 buf
workload, lines per 1,000 cycles             1000         999
===========================================  ===========  ===========

The before figure of 59,759 is our own rerun of the flow's synthesis on the
RTL as it was. The size check's 59,047 was counted on an earlier netlist,
which we did not have.

By module, from the hierarchical Yosys count (cells without buffers, so more
than in the flat netlist, where the flow optimizes across module edges):

=============================  ======  ======
module                         before   after
=============================  ======  ======
``mha_mc_port`` (2)            12,825   9,589
``mha_s2m_dispatch`` (4)       12,779   9,563
``mha_pipe``                   10,252   9,197
``mha_transaction_table``       7,455   7,445
``mha_write_assembly`` (4)      5,348   5,540
``mha_snoop_queue`` (4)         4,624   3,840
``mha_write_buffer``            2,693   3,243
``mha_snoop_table``             1,870   1,706
others                          4,267   4,267
total                          62,113  54,390
=============================  ======  ======

Some lines from the reports::

    before, synth_stat.txt:  65007 5.73E+04 cells
                             13952 4.07E+03   DFFHQNx1_ASAP7_75t_L
                              8561  374.458   INVx1_ASAP7_75t_R
    after, synth_stat.txt:   54500 5.67E+04 cells
                             14050  4096.98   DFFHQNx1_ASAP7_75t_L
                              2953  129.164   INVx1_ASAP7_75t_R

The mutant check catches 25 of 30 mutants over all modules, one short of its
bar of 26, and 17 of 20 in control logic (bar 14). The same check on the RTL
before this change, with the same testbench, gives the same counts and the same
survivors, so the miss is the testbench's and not this change's. The survivors
over all modules are the set bit in the P2 busy compare, the redundant
direction term of the retire condition, one offset bit of decoder 2 in head 3
stuck at 0 (``s1_offset[33]``), a synchronizer in head 2's request FIFO without
reset and head 2's Err turn flag. In control logic they are two write-done
terms of the async FIFOs and the reset of the hazard valid flops. To catch the
offset mutant, a run needs a request of head 3 through its decoder 2 with a
window offset that sets that bit.

The project's four-state reset check (Icarus) first failed to compile the new
RTL, on an indexed function result and on a conditional between enum values.
Both were rewritten, and the check passes.

The latency rules are unchanged. The request pipeline keeps its stages, so the
hazard decision still comes 3 cycles after the top input, and an ID is still
freed from the B stage of its port, so a freed line reaches ``dn_grant`` 2
cycles later. The assertions on both, in the pipeline and the free-ID
counters, held in every bench run.

Not checked
===========

The flow was not run past synthesis, so the path has not been timed with
placement, wires or the heads' timing views, and the top's floorplan figures
(areas and the core size) still come from the earlier run. The sign-off's size
check was not run, because it reads the synthesis result in the flow's own work
folder, which this work did not rebuild. Gate-level simulation, equivalence and
coverage were not run. The flow's cell count moves by several hundred cells
with small changes of the RTL that leave the logic the same, because ABC maps
the whole flat design at once, so the margin to 54,000 should not be read
closer than that. The pipeline's own read-compare-write paths into the hazard
and sharer regfiles (14 levels after, 17 before) were not part of this work.
