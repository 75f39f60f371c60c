===========================================
Testbench, protocol models and mutant check
===========================================

The Murphi models and the testbench were run before and during the RTL work.
This record keeps what they found and how the mutant check was brought up.

Protocol models
===============

``make model`` at commit a6daf08: the message model explored 8,179,184 states
in 153 s and the pipeline model 3,588,033 states in 46 s, both "No error found".
``make model-variants`` puts back seven known faults (a victim with a read in
flight, BIConflict behind requests, acknowledgements behind a stalled snoop,
no P4 bypass, a wait armed at P3, a refusal that keeps younger requests, a
victim with an in-flight entry in the pipeline) and each is rejected with a
trace. The traces are the directed cases in ``tests/cases``, which the run
``test=model_cases`` carries out.

Testbench on the RTL
====================

The first full RTL failed two runs, both on faults of the RTL:

* ``test=reset_head``: ``drs_valid`` and ``ndr_valid`` were high at the first
  ``head_clk`` edge after ``head_rst_n`` fell. The head now clears them from that
  edge and drops its M2S readys at once.
* ``test=workload``: 929 lines per 1,000 cycles, then the assertion "write
  assembly: line overwritten before its bank write" (see the top record).

A later random-seed sweep found a third: a core or head reset landing between
a write's two beats popped an empty write-data FIFO, because the FIFO's read
side resets at once and the write order a cycle later. The write order now
acts on a beat only while the FIFO shows one.

Mutant check
============

The first mutant run could not start: with no mutant on, ``test=basic`` failed
on the RTL as Yosys reads it ("register 1034 reads 00000000, expected
00000010"). Yosys wrote the head register block's indexed writes of packed
fields as part-selects with a negative base, which Verilator then misread. The
fields are now arrays indexed whole, and the reference run passes.

==================  ========================  =====================
check               before                    after
==================  ========================  =====================
lines covered       99.76% (1265 of 1268)     100% (1280 of 1280)
branches covered    99.42% (511 of 514)       100% (516 of 516)
mutants, all        23 of 30                  26 of 30 (needs 26)
mutants, control    16 of 20                  17 of 20 (needs 14)
==================  ========================  =====================

The "after" column is ``signoff run signoff/mha_top.toml --only
lock,design,bench,coverage,mutants`` on the RTL of commit f9cce76 and the
testbench of the commit that adds this record. At commit caffd6d the check
caught 25 of 30; a register sweep over every head's reserved and unmapped
words then caught mutant 7 (a reserved write landing in DEC_DPA). The four
survivors cannot be shown at the ports, for these reasons:

* 3 (``mha_pipe.sv``, set bit 6 in the busy compare of hazard way 2 against
  tracker way 7): the victim is the lowest eligible way and at least five of
  eight ways are always eligible, so way 7's busy bit never decides.
* 8 (``mha_transaction_table.sv``, ``!id_write`` stuck at 0 in the retire term):
  a read's ready bit is 1 from commit to free, so the term is redundant; the
  proof did not finish within its time.
* 16 (a synchronizer output in head 2's request FIFO not reset): it clears at
  the next core clock edge, while the read side is held by its handshake.
* 23 (the Err turn flag inverted in head 2): it only reorders Err completions
  against other messages, which the specification leaves free.

There is no margin: this draw has no further mutant that a port can show.
