===================================================
One hazard set back to back, and short head resets
===================================================

The top's bench gained three directed phases. ``same_set_back_to_back`` keeps
the hazard and sharer loops turning on one set. ``short_head_resets`` resets
each head with a pulse shorter than a clock period while the head has reads at
the MCs, and ``snoops_after_head_reset`` has snoops committed to a head in the
first cycles after its reset. The second catches a top mutant and the third a
head mutant that the last draws left alive. All runs below were made on the RTL of commit 186030d, which this work
did not change, with ``-j 3``.

Requests to one hazard set
==========================

The phase runs at the end of ``collide_set``. Each head streams reads and
writes over four lines of its own in hazard set 0x2D, two in each of its two
sharer sets, with the MC answering in 2 cycles. The 16 lines fill the two
sharer sets without an eviction and no line is shared, so every accepted
request writes its hazard way and its tracker way and reaches MC1 exactly
once. Reads are checked against the reference model as in every run, and each
line is read back by the next head at the end.

The top cannot take one request of one set per core cycle for long, because the
set has four hazard ways and a way stays taken while its request is in flight.
Requests of the set reach MC1 in up to 3 consecutive cycles, and a stream of
reads alone in up to 4, so the loops do turn back to back. Over the phase the
rate is set by how fast the four ways turn over. The specification's section
Requests to one hazard set derives the floor of 142 requests per 1,000 cycles
from a turn of at most 28 cycles per way. The phase prints::

    FIGURE same_set_accepts_per_kcycle 214
    same set: 429 requests at the MCs in 2000 cycles, longest run 3 cycles

In scratch builds of the bench the same phase gave the rates below. The MC
latency changes the rate more than its own cycles would, because a request
that finds the set full is refused and comes back through the grant, which
costs about 8 cycles.

===================  ==============  ==============  ==============
MC latency (cycles)  reads only      mixed           writes only
===================  ==============  ==============  ==============
0                    490             254             166
2                    234             214             153
10                   160             150             118
===================  ==============  ==============  ==============

Every run now also checks at the MC ports that no more than four lines of one
hazard set are at the MCs at a time, which the interface specification now
states (section Where requests meet).

Reset-handshake survivors
=========================

The draw on 186030d (``signoff run signoff/mha_top.toml --only
lock,design,bench,mutants -j 3``) left six survivors::

    PASS  mutants      2 of 2 items passed, 1070 s
            note: survivor 2 (all): rtl/top/mha_pipe.sv:314: u_pipe.p2_set[6] inverted in 'p2_hazard[w][34] == p2_set[6]', in the logic of u_pipe.p2_sharer_busy
            note: survivor 7 (all): rtl/top/mha_transaction_table.sv:128: '!id_write[id]' stuck at 0, in the logic of u_mc_port0.id_retire
            note: survivor 18 (all): rtl/common/mha_sync2.sv:13: u_head2.u_req_fifo.u_sync_to_rd.q is never reset
            note: survivor 24 (all): rtl/head/mha_head_s2m_land.sv:187: u_head2.u_s2m_land.error_turn inverted in 'error_turn <= !pick_error;', in the logic of u_head2.u_s2m_land.error_turn
            note: survivor 94 (control): rtl/common/mha_async_fifo.sv:90: the value after 'wr_done <= 1'b0;' stuck at 0, in the logic of u_head2.u_s2m_fifo.wr_done
            note: survivor 109 (control): rtl/common/mha_async_fifo.sv:89: '!wr_ack_in' stuck at 1, in the logic of u_head0.u_req_fifo.wr_done

Survivors 2, 7 and 24 are the ones traced in run record 07. Numbers 18, 94 and
109 change a reset handshake (16, 94 and 109 in the draw of run record 07).

Mutant 109
----------

With the mutant, head 0's request FIFO leaves its link-side handshake about
8 ns early. Its ``ready`` still needs the link enable, and run record 07
concluded that this enable returns only after the top has seen the head leave
reset. That holds for a reset of a cycle or more. The head's copy of the
enable is cleared by the head reset, but after release it samples the top's
enable again, and the top drops that enable only about seven core cycles after
the pulse began. A pulse of 0.3 ns that ends just before a ``head_clk`` edge
lets the head sample the old enable, while the mutated FIFO has already left
its handshake.

We first measured, in a scratch build, when ``h0_m2s_req_ready`` rose after such
pulses at 320 combinations of pulse offset and clock phase, with no traffic.
The RTL gave 20.1 ns or later every time, and the mutant 12.1 to 12.7 ns in 10
of them. With nothing in flight an early ready breaks no rule, but the
interface specification keeps the link not ready until no transaction of the
head is in flight. ``reset_head`` therefore ends with ``short_head_resets``:
each head in turn has two reads of its own lines held 60 cycles at the MCs, and
a 0.3 ns pulse on its reset ends 1.61 or 1.46 ns after a ``head_clk`` edge, in
each of the five phases that the head's edges take against ``core_clk``. The
host agent takes a pulse between two edges as a reset, and every run checks that
a head's link stays not ready while a line of its transaction from before the
reset is at an MC. With mutant 109 the run fails (the mutant check's own log
of it)::

    BENCH FAIL at 7761.350 ns: head 0: link ready while line 008001cee of a transaction from before its reset is at an MC (req_ready 1 rwd_ready 0 birsp_ready 0 bicf_ready 0 ndr_valid 0 drs_valid 0 bisnp_valid 0)

The interface specification now states that a pulse of any width resets its
domain, also one between two clock edges.

Mutants 18 and 94
-----------------

Both stay alive, and we found no port-level case for them.

* 18 lets the second flop of head 2's core-side handshake synchronizer (the
  request FIFO) keep its value into a core reset for one edge. At that edge
  the synchronizer's first flop is already clear, so the mutant differs from the
  RTL only in that edge. There the core side is in its own asynchronous reset,
  and the only change is that its read pointer may clear one edge early, which
  the link side sees two ``head_clk`` edges later, when it is already blocked by
  the same reset. In steady operation both synchronizer outputs are 0 anyway.
* 94 removes the done flag of head 2's S2M FIFO on the core side, so that side
  leaves its handshake as soon as its own hold ends. The head's core side stays
  in reset until all five crossings have left theirs, and the other four run the
  same handshake on the same two clocks through the same synchronizers, so they
  leave at the unmutated time. The core side of the S2M FIFO feeds only the S2M
  landing logic, which is held in reset until then. The FIFO's link side sees
  the same hold and acknowledge as before.

Either would show only through the exact time at which one crossing leaves its
handshake, which the interface specification does not state and the bench
cannot see.

Results
=======

``signoff run signoff/mha_top.toml --only lock,design,bench,coverage -j 3`` on
the final bench (all three phases)::

    PASS  bench        20 of 20 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 97 s

with 100% of 1,387 lines and 562 branches. The same for ``mha_head`` passes 15
of 15 bench items and 100% of 408 lines and 169 branches. The figures printed
are ``same_set_accepts_per_kcycle`` 214, ``lines_per_kcycle`` 1001 and
``head_write_beats_per_kcycle`` and ``head_read_beats_per_kcycle`` 1000 and 997.

The top's mutant check on the bench with the first two phases (commit
c125055, ``--only lock,design,bench,mutants -j 3``) draws the same 50 mutants
and now catches 109 in ``reset_head``::

    PASS  mutants      2 of 2 items passed, 1034 s
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught

The survivors are 2, 7, 18, 24 and 94, with the same notes as before. The same
check on the final bench, with ``snoops_after_head_reset`` as well, gives the
same counts and survivors (1079 s).

=====================================  ================  ================
check                                  before            after
=====================================  ================  ================
top mutants, all                       26 of 30          26 of 30
top mutants, control                   18 of 20          19 of 20
simulated time of the 12 runs          258 us            273 us
wall time of the 12 runs (bench)       19.0 s            24.9 s
=====================================  ================  ================

The wall times are the sums of the runs' own reports in the sign-off runs, on
a machine that also ran a 12-thread place-and-route job, so they are above
what the runs take alone. ``collide_set`` grew from 14 to 17 us and
``reset_head`` from 8 to 20 us.

Head mutants
============

The head's draw was run once on the bench with ``short_head_resets`` (commit
c125055, ``signoff run signoff/mha_head.toml --only lock,design,bench,mutants
-j 3``) and not on the bench before it::

    PASS  mutants      2 of 2 items passed, 300 s
            note: survivor 3 (all): rtl/common/mha_clock_gate.sv:9: u_s2m_land.u_errors.g_entry[0].u_gate.clk inverted at pin CLK of u_s2m_fifo.g_entry[1].u_gate.u_icg
            note: survivor 12 (all): rtl/common/mha_reset_sync.sv:13: u_core_reset.meta stuck at 1
            note: survivor 22 (all): rtl/common/mha_async_fifo.sv:115: 'wr_hold && wr_ack_in' stuck at 0, in the logic of u_birsp_fifo.wr_clear
            note: survivor 92 (control): rtl/common/mha_fifo.sv:46: u_s2m_link.u_snoops.push stuck at 1 in 'push && (write_index == DEPTH_LOG2'(entry))', in the logic of u_s2m_link.u_snoops.g_entry[2].u_gate.enable
            note: survivor 97 (control): rtl/head/mha_head_s2m_land.sv:187: '!pick_error' inverted, in the logic of u_s2m_land.error_turn

That is 27 of 30 and 18 of 20, with the survivors of run record 07 except its
109, which this draw no longer holds (the RTL changed since). Mutant 22 is the
reset-handshake survivor of the head. Its BIRsp FIFO keeps the link side's
write pointer through a head reset while the core side clears its read
pointer, so the core side takes the FIFO's old entries as up to 7 new BIRsp
just as the head comes back. Run record 07 noted that no run hit that window.
The top then returns a snoop credit for each, and a snoop committed to the head
in those cycles can be answered by an old BITag.

``snoops_after_head_reset`` at the end of ``reset_head`` builds that window for
each head in turn, six rounds in all. The head reads 48 lines, and single
snoops then bring its count of BIRsp sent to 7 modulo 8, which is where the
mutated write pointer stands. The head is then reset, its host holds
every snoop from then on, and at its release, after 30, 40 or 50 cycles, the
other three heads start writing the 48 lines. Snoops for lines that the head
read before its reset are committed across its return. The
interface specification allows at most 8 outstanding snoops to a head and no
BITag twice among them. With mutant 22 the run fails (the head's mutant check,
its own log of the mutant)::

    BENCH FAIL at 11845.350 ns: head 0: 9 snoops outstanding
    BENCH FAIL at 11847.350 ns: head 0: 10 snoops outstanding

The other four survivors are those of run record 07, where they are traced:
3 cannot show in a simulation without delays, 12 releases the head's core side
one ``core_clk`` edge early, which the interface specification allows, 92 needs
a ninth snoop in the link-side queue, and 97 changes an order that is free.

On the final bench, ``signoff run signoff/mha_head.toml --only
lock,design,bench,coverage,mutants -j 3`` gives::

    PASS  coverage     3 of 3 items passed, 115 s
    PASS  bench        15 of 15 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 335 s
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught

=====================================  ================  ================
head check                             before            after
=====================================  ================  ================
mutants, all                           27 of 30          28 of 30
mutants, control                       18 of 20          18 of 20
=====================================  ================  ================

Not checked
===========

The gate-level runs were not repeated with the new phases, so the new checks
have not met random start values. The floor of 142 rests on reading the
specification's pipeline, not on a trace of the ways. The reasons given for
mutants 18 and 94 come from reading the RTL, and neither was proved. The short
pulses cover the five clock phases at two offsets, and other offsets were
tried only in the scratch measurement above. The head's draw was not run on the
bench of 186030d, so its "before" column is the bench with the short pulses.
``snoops_after_head_reset`` brings the head's count of BIRsp to 7 modulo 8
because that is where the mutated pointer stands, and smaller stale counts were
not tried. The head's survivors 3, 12, 92 and 97 were not traced again on this
RTL.
