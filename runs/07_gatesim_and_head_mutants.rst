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

Top survivors of the last mutant run
====================================

The top's last mutant check left seven survivors, 2, 7, 16 and 23 in the main
group and 94, 95 and 109 in the control group. We followed each one to the cells
that it changes in the check's mutated netlist. Only 95 changes what the ports
can show.

Mutant 95 inverts the reset term of one hazard valid bit, way 1 of hazard set 6.
In operation the bit is then cleared in every cycle after the one that sets it, so
the entry of the second line in flight in that set is gone a cycle after it is
written. The 64-set pass of ``collide_line`` never had a request meet a line held
in that way. The run now ends with a pass over every way of every hazard set
(``every_hazard_way``). The four heads read four lines of one set four cycles
apart, with the MCs answering after 60 cycles, so the reads take the set's four
ways. Each head then writes the line that the next head read. That write is its
head's only unaccepted request, so a lost entry lets it through at once. With
mutant 95 the run fails at 14.7 us::

    BENCH FAIL at 14743.750 ns: head 1: BISnp address 0000440100a3 is the reverse decode of no line that this head read

The write went ahead of the read and snooped the reader before its data arrived.

The other six cannot be seen at the ports:

* 2 changes only the busy bit of tracker way 7 against hazard way 2. The victim
  is the lowest eligible way, and a read evicts only when all eight ways are
  valid. At most four of them are then ineligible, one busy way for each hazard
  way, since the way changed by the request in P4 holds a line whose hazard entry
  that request wrote. No way above 4 ever decides.
* 7 ties ``!id_write`` to 0 in the retire term of one ID of MC port 0, which
  leaves ``ready`` alone in its place. Only a write that snoops is committed with
  ``ready`` clear, and ``ready`` is only ever set after that, so for a busy read
  both terms are 1.
* 23 inverts the turn flag between head 2's Err queue and its landing buffer, so
  the source that went last keeps the FIFO while it has messages. Every Err
  still leaves once the landing buffer runs empty. The interface specification
  leaves Err free against other completions and gives no bound on its delay, so
  the bench has nothing to hold the order to. The head's own check has the same
  survivor (97 above).
* 16 keeps the core-side handshake synchronizer of head 2's request FIFO out of
  reset, and 94 drops the done flag of head 2's S2M FIFO write side one cycle
  after it rises. Both only change when one crossing leaves its reset handshake.
  The head's core side stays in reset until all five crossings have left theirs,
  and the other four run the same handshake through the same synchronizer delays,
  so they still hold it until the unmutated time. Until then the core side pushes
  and pops nothing, and the link stays not ready until CONTROL enables it.
* 109 ties ``!wr_ack_in`` to 1 in the done flag of head 0's request FIFO link
  side, so that side leaves its handshake early. ``m2s_req_ready`` also needs the
  link enable, which returns only after the top has seen the head leave reset.
  This is the head's control survivor 109 above.

For 16 and 94 we still added the reset case that the bench lacked. ``reset_core``
now ends with ``head_resets_inside_core_reset``. Every head reset starts in
mid-traffic, a core reset starts 10 cycles after the last of them, the head
resets end inside it, and a second core reset starts 6 cycles after the first
ends, while the crossings still run the first one's handshakes. A request waits
on every link for the first cycle of ready. The run passes on the RTL and with
mutants 16, 94 and 23 switched on, as the analysis above expects.

``signoff run signoff/mha_top.toml --only lock,design,bench,coverage`` passes
(19 of 19 bench items, 100% of 1,317 lines and 518 branches, ``FIGURE
lines_per_kcycle 999``). ``collide_line`` grows from 14 us to 30 us simulated and
``reset_core`` from 30 us to 34 us. The 11 runs take 31.2 s together.

``signoff run signoff/mha_top.toml --only mutants`` on the same tree then
reports::

    PASS  mutants      2 of 2 items passed, 1257 s
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught

=====================================  ================  ================
top check                              before            after
=====================================  ================  ================
mutants, all                           26 of 30 (86.7%)  26 of 30 (86.7%)
mutants, control                       17 of 20 (85%)    18 of 20 (90%)
RTL simulation time of the 11 runs     30.2 s            31.2 s
=====================================  ================  ================

Mutant 95 is now caught by ``collide_line``, and the other six survive as
expected. The main group still passes with no margin, and by the reasoning above
no further mutant of this draw can be shown at the ports.

Not checked
===========

The top's RTL is being changed in the working tree, and none of these runs saw
those changes. The final netlist simulated is that of run ``base``, and the ECO
variant's netlist was not simulated. The top's own mutants and gate-level runs
were not part of these runs. Mutant 22 shows that a replay of old BIRsp after a
head reset would go unseen by the bench. The reasons given for the top's six
survivors come from reading the RTL and the mutated netlist, and none of them was
proved. The gate-level runs were not repeated with the new passes of
``collide_line`` and ``reset_core``.
