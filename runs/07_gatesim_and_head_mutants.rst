===============================================
mha_head: gate-level runs and surviving mutants
===============================================

The first whole sign-off run of ``mha_head`` on commit f438df8 failed ``gatesim``
on every run and caught 23 of 30 mutants. Both turned out to be testbench
matters. The runs in this record were made in a clean checkout of f438df8 with the
new testbench, so the top stands as its committed RTL around the head.

Gate-level failure
==================

Every run failed at once, on the synthesized and the final netlist, from three
random starts and from all ones::

    [1000] %Error: mha_free_ids.sv:95: Assertion failed in mha_top_tb.dut.u_pipe.u_ids: a freed ID did not reach the counter

The netlist was not the cause. We ran the RTL bench binary of the same sign-off
run from the starts that gatesim uses, and it failed in the same way, each time
at the first ``core_clk`` edge:

==========  ==========  ================================================================
run         start       first error
==========  ==========  ================================================================
basic       seed 1      ``mha_free_ids.sv:95``: a freed ID did not reach the counter
basic       seed 2      ``mha_slot_grant.sv:84``: head 1 has more requests sent than queued
reset_cfg   seed 3      ``mha_free_ids.sv:69``: free-ID counter of bank 0 above 64
reset_cfg   all ones    ``mha_head_credit_queue.sv:166``: accept and refuse in one cycle
basic       zeros       BENCH PASS (also on the synthesized netlist)
==========  ==========  ================================================================

The bench drove every reset port high for the first 1.0 ns, with ``test_mode``
high, which passes the ports straight to the synchronized resets. So the first
``core_clk`` edge, at 0.625 ns, found the top out of reset and clocked it from its
start values. A probe 25 ps before that edge read ``core_rst_n_sync`` = 1 and
``freed_while_empty`` = 1, and the check fired on the edge (``$time`` rounds it
to 1 ns, printed in ps). The RTL bench passed only because the bench check starts
RTL runs from zeros.

The assertion in ``mha_free_ids`` is correct. Its helper flops
``freed_while_empty`` and ``count_before`` have no reset, but
``freed_while_empty`` is cleared by ``rst_n`` at every edge in reset, so one reset
edge before the check is all that it needs.

The bench now drives every reset low from time 0 and keeps ``test_mode`` high for
the first 31 ns as before. The host agent checks that M2S readies are low while
``head_rst_n`` is low, 1 ps after any change. A reset that is low from time 0 has
no falling edge to act on in simulation, so that check now starts at the first
``head_clk`` edge in reset. It still catches the mutant that needs it (13, a ready
that ignores the hold flop), at 1.35 ns.

Mutants
=======

The draw is the same as in the failing run, because the head RTL did not change.
Before the sign-off run, every drawn mutant was tried against the new bench on a
local build of the check's own mutated netlist. The four new catches in the main
group and two in the control group are:

======  ==========================================  ===========  ===================================================
number  change                                      run          what catches it
======  ==========================================  ===========  ===================================================
11      ``u_bicf_capture.q[11]`` stuck at 0         biconflict   BIConflict tags used to count up from 0x8000, so
                                                                 bit 11 never rose. They now come from a 16-bit
                                                                 congruential sequence ("BIConflictAck tag 523d with
                                                                 no BIConflict outstanding").
19      the window compare of decoder 0 stuck at 0  basic        Decoder 2 is moved onto decoder 0's device window,
        in the reverse decode                                    and the snoop of a line read through either alias
                                                                 must carry decoder 0's host address. Snoops also go
                                                                 through decoder 3 and, with decoder 3 switched off,
                                                                 through no window.
20      the reset of PERMIT_3 lands on PERMIT_7     reset_core   Every PERMIT word now holds its own value before
                                                                 the core reset, and every head register is read
                                                                 back after it ("register 110c reads 33333333,
                                                                 expected 00000000").
10      ``wr_ack_in`` of the S2M FIFO's core side   reset_core   A head reset that starts inside a core reset and
        inverted                                                 ends after it. The core side lets go at once, then
                                                                 waits for an acknowledge that never comes, and the
                                                                 head stays in reset.
94      ``u_bicf_fifo.rd_hold`` stuck at 0          reset_core   The core reset is asserted 0.2 ns after a
        (control)                                                BIConflict transfer. The BIConflict survives the
                                                                 reset and is answered after it.
98      a failing read waits for the write-order    errors       20 failing reads per head with the S2M links
        queue instead of the Err queue (control)                 stalled, more than the NDR register, the crossing
                                                                 FIFO and the Err queue hold. The overflowing Err
                                                                 completions are lost.
======  ==========================================  ===========  ===================================================

Three main and three control mutants survive:

* 3 (``mha_clock_gate.sv:9``, the clock of entry 1's gate in the S2M FIFO
  inverted) cannot be seen in a simulation without delays. The entry is written
  at the falling edge in the middle of the push cycle instead of at its end, with
  the same enable and data, and it is read only after the Gray write pointer has
  crossed.
* 12 (``u_core_reset.meta`` stuck at 1) releases the head's core side one
  ``core_clk`` edge before the top's. In that edge every input from the top is a
  reset flop at 0, and the top keeps every link disabled until its tracker sweep
  of 128 cycles is done. The Peshawar-MHA interface specification (section
  Boundary protocol) lets the two levels' synchronizers release a cycle apart.
* 22 (``wr_clear`` of the birsp FIFO misses its own hold) leaves the link side's
  write pointer standing through a head reset, so the head replays up to 7 old
  BIRsp after it. They reach the top's snoop table about three core cycles after
  the top sees the head leave reset. A snoop to that head committed in those
  cycles with the same BITag would be cleared early. Otherwise the snoop credit,
  which saturates at 8, takes them up unseen. No bench run hits that window.
* 92 (control, entry 2 of the link-side snoop queue written whenever the write
  index is 2) only corrupts a live entry when all 8 entries are full. The top
  keeps at most 8 snoops outstanding to a head and one of them sits in the BISnp
  output register, so the queue never holds more than 7.
* 97 (control, the Err turn flag inverted) only changes which of Err and landed
  messages goes first when both wait, and their order is free.
* 109 (control, the request FIFO's link side leaves its reset handshake early)
  pushes nothing in the early cycles, because ``m2s_req_ready`` also needs the link
  enable, which returns only after the top has seen the head leave reset.

Results
=======

``signoff run signoff/mha_head.toml --only gatesim`` and ``--only mutants``, and
``signoff run signoff/mha_top.toml --only lock,design,bench,coverage``, each with
4 cores::

    PASS  gatesim      22 of 22 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 383 s
            all: 90 % (at least 85), 27 of 30 caught
            control: 85 % (at least 70), 17 of 20 caught
    PASS  bench        19 of 19 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 135 s

=============================================  ================  ================
check                                          before            after
=============================================  ================  ================
head gatesim, 2 netlists x 11 runs x 4 starts  0 of 22 items     22 of 22 items
head mutants, all                              23 of 30 (76.7%)  27 of 30 (90%)
head mutants, control                          15 of 20 (75%)    17 of 20 (85%)
RTL simulation time of the 11 runs             18.5 s            25.5 s
=============================================  ================  ================

The run list is unchanged at 11. The longest runs are basic (5.4 s, 37 us
simulated), errors (4.2 s) and reset_core (3.7 s). In the top's run, coverage
stays at 100% (1,284 of 1,284 lines, 516 of 516 branches) and the workload prints
``FIGURE lines_per_kcycle 1000``.

Top mutant 13 after the decode change
=====================================

The top's mutant check caught 25 of its 30 mutants with this bench, one short of
the 26 it needs. Mutant 13 (``u_head3.u_decode.s1_offset[33]`` stuck at 0, which
is bit 9 of decoder 2's window offset in head 3) was caught before the change and
now survives. The bit is 1 only for a request at least 0x200 windows into
decoder 2, and only the random windows of the errors run open one that wide. The
new power-on sequence and the longer Err stall above both come before those windows
and shift the random numbers they are drawn from, so head 3 no longer gets a wide
decoder 2. We did not trace the draw itself.

The errors run now ends with a directed pass (``wide_windows``). Each decoder in
turn is opened alone in every head, over 0x400 windows onto its own quarter of the
device space, with every PERMIT bit set. Each head writes one line at every
single-bit offset from 0x001 to 0x200 and at 0x3FF, and the next head reads it
back. A lost offset bit sends the write to another device line, which the
memory-controller check reports as a write that no open write carries. Nothing
before the new pass changed, so the random stream of the earlier runs and the head
mutants that they catch are kept.

``signoff run signoff/mha_top.toml --only lock,design,bench,coverage`` passes (19
of 19 bench items, 3 of 3 coverage items). The errors run grows from 4.2 s to 8.4 s
(56 us simulated), and the 11 runs take 30.2 s together, against 25.5 s before.

``signoff run signoff/mha_top.toml --only mutants`` then reports::

    PASS  mutants      2 of 2 items passed, 754 s
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 85 % (at least 70), 17 of 20 caught

=====================================  ================  ================
top check                              before            after
=====================================  ================  ================
mutants, all                           25 of 30 (83.3%)  26 of 30 (86.7%)
RTL simulation time of the 11 runs     25.5 s            30.2 s
=====================================  ================  ================

The four survivors are the other four of the earlier five: the inverted set bit 6
in ``p2_sharer_busy``, ``!id_write[id]`` stuck at 0 in ``id_retire`` of MC port 0,
the unreset ``u_sync_to_rd`` of head 2's request FIFO and the inverted
``error_turn`` of head 2. The check passes with no margin, and none of these four
was looked into here.

With the new pass, ``signoff run signoff/mha_head.toml --only gatesim`` still passes
22 of 22 items (366 s), and ``--only mutants`` still catches 27 of 30 (90%) and 17
of 20 in the control group (85%), with the same six survivors as above.

Not checked
===========

The top's RTL is being changed in the working tree, and none of these runs saw
those changes. The final netlist simulated is that of run ``base``, and the ECO
variant's netlist was not simulated. The top's own mutants and gate-level runs
were not part of these runs. A head reset that ends before an overlapping core reset
ends is only seen at power-on, never in mid-traffic. Mutant 22 shows that a
replay of old BIRsp after a head reset would go unseen by the bench.
