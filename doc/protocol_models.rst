Protocol models
===============

The coherence and ordering rules of the arbiter are checked in two Murphi
models before the pipeline RTL is written. The message model
(``murphi/messages.m``) follows every message between the hosts and the
device and treats each step of the device as atomic. The pipeline model
(``murphi/pipeline.m``) follows the top request pipeline cycle by cycle, with
the hazard table and the sharer tracker as tables and with only the stalls
and bypasses of the architecture plan. Both are run by ``make model`` with
rumur, outside CI.

Message model
-------------

Two heads share two lines, so every request can collide with another one on
its line or in its set. The sharer tracker has room for one line, so a read of
the second line evicts the first and snoops its holders.

Each host issues reads and writes (one outstanding request per line), drops
clean lines without telling the device, and has a snoop buffer of one entry.
A host that gets a BISnpInv for a line with its own request outstanding sends
BIConflict on its own channel and answers the snoop only after
BIConflictAck. It then drops the line in either case. Responses of one head
(NDR, DRS, BIConflictAck) reach the host in the order in which the head sent
them, and snoops travel separately, so a host can see a snoop before read
data that left the device earlier.

The device keeps one transaction per line in the hazard table, a sharer
vector per tracked line, and for each head a credit queue, a top snoop queue,
snoop credits, the committed S2M order and the link-side snoop queue. A
request that cannot be accepted is refused and its head waits on a level
(line in flight, victim in flight, no free hazard way, no snoop slot or a
full target snoop queue), then replays the same request. A write snoops every
other holder and goes to the memory only after every response. An evicting
read puts the victim line into the hazard table with snoops to its holders.
Read data and write completions enter the head's S2M order when the memory
finishes. A snoop enters it only while the top holds one of the head's snoop
credits, and at the link side it steps aside into the snoop queue so that
later completions can pass it.

+---------------------------------+-------+---------------------------+
| item                            | model | design                    |
+=================================+=======+===========================+
| heads                           | 2     | 4                         |
+---------------------------------+-------+---------------------------+
| lines (all in one set)          | 2     | 2^34                      |
+---------------------------------+-------+---------------------------+
| hazard ways in the set          | 2     | 4                         |
+---------------------------------+-------+---------------------------+
| sharer tracker ways in the set  | 1     | 8                         |
+---------------------------------+-------+---------------------------+
| credit queue per head           | 2     | ``CREDIT_DEPTH``          |
+---------------------------------+-------+---------------------------+
| snoop table slots               | 2     | 16                        |
+---------------------------------+-------+---------------------------+
| top snoop queue per head        | 1     | 8                         |
+---------------------------------+-------+---------------------------+
| snoop credits (= link-side      | 2     | 8                         |
| snoop queue) per head           |       |                           |
+---------------------------------+-------+---------------------------+
| S2M order per head              | 2     | 4 + 8                     |
+---------------------------------+-------+---------------------------+
| data values                     | 2     | 512 bits                  |
+---------------------------------+-------+---------------------------+
| requests per host and run       | 3     | unbounded                 |
+---------------------------------+-------+---------------------------+

The model checks:

* one transaction per line in the hazard table;
* every copy that a host holds, or whose read data is on its way, is named in
  the sharer tracker or still has a snoop outstanding;
* when a write reaches the memory, no other head holds the line or has its
  read data on the way;
* read data equals the memory contents when the host takes it, and a held
  copy is current unless a write of the line is pending;
* a snoop never enters a head's S2M order while a read of the same line by
  that head is still at the memory;
* snoop credits account for every snoop, and the link-side snoop queue never
  overflows;
* a message that the receiving state does not expect is an error;
* no deadlock. Every run ends because requests come out of a finite budget,
  so a state without successors that has not drained is a deadlock.

Pipeline model
--------------

One rule firing is one core cycle. The grant goes to a head (woken heads
first, then round robin) when the top's count shows an unsent request, the
head has no wait condition and a free ID is counted. The head answers a
grant with its oldest unsent request and its current epoch, and a request
granted in cycle n is at the top input in cycle n+4, three cycles after
``dn_grant`` leaves its flop. At
P1 the request reads the hazard and tracker macros, which return the old
contents of a word written in the same cycle. At P2 the read data is merged
with the update of P4 and with the update of P3 when P3 accepts in that
cycle, the line is compared and a victim is chosen. P3 accepts or refuses and
writes the tables, and P4 holds the update one more cycle. A refusal drops
the request and every younger granted request of its head, flips the top's
epoch for the head and sends ``dn_refuse``. Requests still on the grant path
come back with the old epoch and are dropped at the input.

The rest of the device is replaced by inputs that can fire in any cycle: the
release of any read or write entry (and the return of its ID), and the last
snoop response of the snoop slot, which releases a victim entry or lets a
write go on. Each head gets a program of two requests (any line, read or
write) after a delay of zero or one cycle. Once everything has drained, both
heads get new programs.

+-----------------------------+-------+---------+
| item                        | model | design  |
+=============================+=======+=========+
| heads                       | 2     | 4       |
+-----------------------------+-------+---------+
| lines (all in one set)      | 2     | 2^34    |
+-----------------------------+-------+---------+
| hazard ways                 | 2     | 4       |
+-----------------------------+-------+---------+
| tracker ways                | 1     | 8       |
+-----------------------------+-------+---------+
| transaction IDs             | 3     | 128     |
+-----------------------------+-------+---------+
| snoop table slots           | 1     | 16      |
+-----------------------------+-------+---------+
| requests per head program   | 2     | any     |
+-----------------------------+-------+---------+

The model checks that no two transactions are in flight on one line, that the
requests of a head are accepted in order, that a victim never has an
in-flight hazard entry, that IDs are conserved, and that a head whose
awaited entry was released after its P2 compare is free to wake (no lost
wake-up). A deadlock is a state whose only successor is itself, such as a
head that waits for a condition that can no longer change.

Results
-------

The figures come from ``make model`` at this revision (rumur 2025.02.02,
4 threads).

+----------+-----------+--------------+--------+----------------+
| model    | states    | rules fired  | time   | result         |
+==========+===========+==============+========+================+
| messages | 8,179,184 | 38,970,968   | 153 s  | no error found |
+----------+-----------+--------------+--------+----------------+
| pipeline | 3,588,033 | 5,458,144    | 46 s   | no error found |
+----------+-----------+--------------+--------+----------------+

The deadlock check of the message model relies on every run ending. As a
cross-check we ran it once with two requests per host and the liveness
property "everything can drain" in place of the budget argument. It explored
220,828 states in 12 s without an error.

A separate run of the pipeline model with the sticky flag in place of the
level (``WAIT_MODE`` set to 1) reached the same 3,588,033 states without an
error in 42 s.

``make model-variants`` puts back, one at a time, a fault that the design
removes, and fails unless each variant is rejected. Each counterexample is
written up as a directed test in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - variant
     - model
     - rumur result
     - test case
   * - BIConflict queued behind the head's requests
     - messages
     - deadlock
     - ``model_biconflict_behind_requests``
   * - snoop held in the ordered S2M stream
     - messages
     - deadlock
     - ``model_snoop_blocks_ack``
   * - victim with an in-flight entry (three ways)
     - messages
     - "one transaction per line" failed
     - ``model_victim_in_flight``
   * - victim with an in-flight entry (three ways)
     - pipeline
     - "victim has an in-flight entry"
     - ``model_victim_in_flight``
   * - no P4 bypass
     - pipeline
     - "second transaction on a line"
     - ``model_no_p4_bypass``
   * - wake flag armed at P3
     - pipeline
     - "no lost wake-up" failed
     - ``model_release_around_refusal``
   * - refusal keeps younger requests
     - pipeline
     - "requests of a head accepted out of order"
     - ``model_refusal_keeps_younger``

The design configuration of both models found no error, so no protocol
decision had to be reversed. The counterexamples above come from the fault
variants. One more trace came from a wrong check of our own: we first
asserted that a snoop may not leave the head while read data of its line was
still on the link. That is legal, because the order rule is about the order
in which the head sends, and the host resolves it with BIConflict. The trace
is kept as a collision scenario (``model_snoop_after_read_data``), together
with the eviction and snoop-queue scenarios that every design run reaches.

Decisions for the specification
-------------------------------

Writing the models forced the following choices. They hold for the RTL and
the testbench.

* A host that is snooped for a line with its own request outstanding must
  send BIConflict and hold the response until BIConflictAck. The head sends
  NDR, DRS and BIConflictAck in committed order across the two channels, and
  the testbench's host model takes them in that order. A snoop that overtakes
  earlier read data on the link is legal.
* The link-side snoop queue is as deep as the snoop credits (8), so a snoop at
  the front of the S2M order can always step aside. The model asserts that
  the queue never overflows.
* The wait on a hazard entry can be a level on the valid flop. A freed way
  cannot be allocated again for two cycles (a P2 compare must first see it
  free), so the waiting head always sees the level. A sticky flag works as
  well if it is armed at P2 and also takes a release in the P2 cycle itself.
  The RTL uses levels for every wait, which need no extra flops.
* The slot grant works from registered state, so a head can be granted in the
  cycle in which it is refused. The head serves that grant with the old epoch
  and the top drops the request at its input.
* The ID of a request dropped at the input returns to the free-ID count
  there (in the RTL, one to each bank counter). IDs of requests dropped in P1
  and P2 return with the refusal.
* The P2 merge takes the P3 update only when P3 accepts in that cycle. The
  RTL makes the same merge a cycle later, at P3, from compares registered at
  P2, so the decision sees the same state. The snoop-slot check is made at P3
  from the flops.
* A refusal for a missing snoop slot or a full snoop queue waits on the level
  of both.
* A tracker entry never holds an empty sharer vector (a write by a head that
  does not hold the line frees the entry), so every eviction sends at least
  one snoop.

What the models leave out
-------------------------

Both models keep the smallest size at which requests collide, so they leave
out four heads, other sets, and deep queues. With two lines and two hazard
ways an evicting read needs the whole set free, so in the design runs the
victim rule never has to act. The three-way variants show that the check
catches a victim in flight, but the victim rule is not explored with other
traffic in the set.

The message model leaves out decode errors, tags (one request per line per
host), head and core resets, the write beats (a write carries its value) and
the BIRsp channel (a response reaches the snoop table at once). It bounds the
requests per host to three.

The pipeline model leaves out the MC side, the per-head snoop queues and
credits, head reset and link enable, the free-list bitmap (only the counter
is kept) and the write beats. A head's requests are loaded as a program of
two, so a head cannot push a request while others of its own are in
flight. Fairness is not checked. A head can be overtaken again and again by
the other head on the same line, and the model only shows that it is never
stuck.

Neither model has the parts of the RTL that came after them: the two ID banks,
the delayed ``dn_accept`` of a write and the answer queue behind it, and the
MC ports' spilled read data and parked completions. A parked write completion
enters the head's S2M order after the write's hazard entry is released, which
the message model does not allow, because there a completion enters the order
when the memory finishes. The case this opens (a later write's snoop reaching
the host before the Cmp) is resolved by the host rule that a host drops the
line after a BIConflict in either case, which the message model's hosts
follow, but it has not been model-checked.
