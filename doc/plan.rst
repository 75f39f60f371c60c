==========================
Peshawar-MHA specification
==========================

Peshawar-MHA is the port arbiter of a CXL pooled-memory expander. It sits
between four host links (heads) and two DDR5 memory controllers (MCs) and
keeps the pooled memory coherent for the four hosts. The core runs at 800 MHz
and takes one request and moves one 64 B line per core cycle (51.2 GB/s), half
of them reads. Each head moves one 256-bit beat per ``head_clk`` cycle in each
direction (16 GB/s).

Two tables carry the coherence. The hazard table holds every line that is in
flight, so a line has exactly one transaction in the whole device at a time and
a second request to it waits. The sharer tracker records which heads may cache
a line. A write by one head to a line that other heads hold sends each of them a
back-invalidate snoop (BISnp) and completes only after every response (BIRsp) is
back. Ports, protocols and registers are given in the interface specification,
and what the chip team needs to place and connect the block is in the
integration notes.

Levels and sizes
================

The device is built in ASAP7 as one top level holding four copies of one
hardened head partition and 14 SRAM macros.

============  ===========================  ======  ===========  ===============  ==============================================
level         instances                    plan    synthesized  size check       contents
============  ===========================  ======  ===========  ===============  ==============================================
``mha_head``  4 (``u_head0`` to            25,000  39,352       36,382 of        link-side ports, async FIFOs, HDM decode, pool
              ``u_head3``), one GDS                             75,000           permission, credit queue, S2M landing buffer,
                                                                                 reverse decode for snoops, head registers
``mha_top``   1                            18,000  59,553 and   53,388 of        request pipeline, free-ID counters, hazard
                                                   14 macros    54,000           table, sharer tracker, snoop table, write
                                                                                 buffer, header store, MC ports, S2M dispatch,
                                                                                 register port
============  ===========================  ======  ===========  ===============  ==============================================

The synthesized and size-check figures are the sign-off's own. "Synthesized" is
its ``synth_cells``: the standard cells of the flow's flat synthesis (run base
of each level), before scan insertion and timing repair, with the macros and
heads left out. "Size check" is the part of that count which its size check
holds to 1.5 times the specification's cell limit (50,000 for the head and
36,000 for the top, twice the plan's figures), which is every cell but buffers
and ties. Both levels were counted with ``signoff run --only size`` on the
flow's synthesis of the RTL that keeps the S2M order on one line (see
Completion order on one line). The head's link side changed there, so its
netlist is no longer the one of its signed run (eco2, signed on 9e0145e, 36,275
in the check), and the head must be built and signed again. The top's whole
sign-off run on this RTL has not been made yet.

The plan's figures were estimates, and both levels came out well above them.
The head at 39,270 cells is 57% over its 25,000. The top at 58,882 is 3.3 times
its 18,000. At commit cb21c30 it had 55,505 cells, 49,868 of them in the check.
The write path that lets one head keep its link busy (see Write path) adds one
spare line that the heads share, and the check counted 52,850 against the
limit of 54,000. The rules that keep a write's Cmp ahead of a later read of
its line brought it to 53,388. Two earlier forms of that change were over the
limit: a second 512-bit line slot in every head's assembly (commit 29bc4af,
58,323 in the check) and a 256-bit staging register with a 256-bit spare in
every head (commit 28b706a, 55,238). Nothing has been padded or cut to reach a
figure.

Cells by unit
-------------

The flow's synthesis flattens each level, so most combinational cells lose the
name of their unit. ``make cells-by-unit`` therefore synthesizes each level a
second time with the same sources, libraries, cell restrictions and mapping,
but with every module kept, and counts each unit's cells into the run excerpt
of cells by unit. A unit mapped on its own cannot share or remove logic across
its ports, and every port that passes a net straight through gets a buffer, so
the units add up to a little more than the flat netlist. The flops agree within
two, and the excerpt also counts the flat netlist's flops by the instance path
in their names. The head's table comes from that run at commit b1b507f and the
top's from the run at commit 965b9a0 (RTL of 41196c8).

The head is built at ``CREDIT_DEPTH`` 12:

=========================================  ======  ======  ======
unit                                       flops   other   cells
=========================================  ======  ======  ======
write-data FIFO (``u_rwd_fifo``)           4,151   8,795   12,946
S2M crossing FIFO (``u_s2m_fifo``)         2,263   4,514   6,777
S2M landing buffer (``u_s2m_land``)        1,467   3,940   5,407
head registers (``u_regs``)                588     3,220   3,808
HDM decode and permission (``u_decode``)   149     2,276   2,425
credit queue (``u_credit_queue``)          698     1,671   2,369
link side of S2M (``u_s2m_link``)          790     1,498   2,288
request FIFO (``u_req_fifo``)              551     1,181   1,732
write-order queue (``u_write_order``)      492     958     1,450
link input samples (5 ``u_*_capture``)     350     350     700
BIRsp and BIConflict FIFOs                 174     440     614
reset and enable synchronizers, own logic  36      71      107
all units, every module kept               11,709  28,914  40,623
flat synthesis, sign-off figure            11,709  27,561  39,270
=========================================  ======  ======  ======

About half of the head is its two wide crossings. The write-data FIFO holds
16 beats of 256 bits, the S2M FIFO 8 messages of 277 bits and the landing
buffer 4 more, so 7,420 of the head's 11,709 flops hold link data, whatever the
depth of the credit queue.

The head has one parameter, ``CREDIT_DEPTH`` (credit-queue entries), legal from
12 to 24. The top instantiates the heads without an override and the flow sets
none, so the default in ``mha_head`` is the one that is built, and the excerpt
checks it against the 12 entries of the synthesized queue. The first synthesis
of the head, at ``CREDIT_DEPTH`` 16, gave 40,503 cells (flow run base of
``mha_head``). At 12 the whole credit queue is 2,369 cells, 6% of the head, so
no legal depth brings the head near the plan's 25,000, and the default is the
smallest, 12.

The top, with the heads and macros counted at their own level:

=================================================  ======  ======  ======  ======
unit                                               flops   other   cells   macros
=================================================  ======  ======  ======  ======
request pipeline (``u_pipe``)                      3,481   14,855  18,336  8
S2M dispatch (4 ``g_dispatch``)                    3,136   7,368   10,504
transaction table (``u_transaction_table``)        1,184   6,247   7,431
write buffer (``u_write_buffer``)                  2       6,976   6,978   4
MC port 1 (``u_mc_port1``)                         1,767   3,918   5,685
write assembly (4 ``g_assembly``)                  2,352   3,260   5,612
MC port 0 (``u_mc_port0``)                         1,767   3,837   5,604
spare write line (``u_write_spare``)               523     1,216   1,739
register bus (``u_reg_bus``)                       213     477     690
register port (``u_reg_port``)                     173     481     654
top registers (``u_top_regs``)                     4       80      84
header store (``u_header_store``)                  0       3       3       2
reset and enable synchronizers, own logic          14      105     119
all units, every module kept                       14,616  48,823  63,439  14
flat synthesis, sign-off figure                    14,614  44,268  58,882  14
=================================================  ======  ======  ======  ======

The request pipeline's 18,336 cells are about 10,000 in its own stages, 4,000 in
the four snoop queues, 1,800 in the snoop table, 1,300 in the free-ID lists and
600 in the slot grant. Most of the top is storage and selection of 512-bit
lines that the plan did not count: a line of storage per head in the write
assembly and the shared spare, the MC response and request registers of 512
bits each way per MC, the per-ID transaction state of 128 entries, the S2M
dispatch of each head and the write buffer's bank multiplexers (6,976 cells
without a flop).

The flat synthesis's count moves with the form of the RTL more than the units'
sums do. With a second line slot in every head (29bc4af) the units grew by
4,482 cells against cb21c30 but the flat count by 8,947, and where the older
flat netlist saved those cells has not been traced (run record 21). With the
shared spare the units add up to 4,557 cells (7.7%) more than the flat
netlist. The check's 53,388 leaves 612 cells below the limit, so a later
change anywhere in the top must be counted again. The dispatch's one extra
term in its line condition moved the check by 228 cells.

Data flow
=========

A request arrives on a head's link in ``head_clk``. It crosses an async FIFO
into ``core_clk``, where the head decodes the host physical address (HPA) to a
device physical address (DPA) and checks the head's pool permission. A request
that fails either check completes with an error and touches no table. A passing
request enters the credit queue, which keeps it until the top accepts it.

The top hands out one pipeline slot per cycle as a grant to one head. The head
answers the grant with its oldest unsent request, which runs through the top
pipeline. At P3 the top either accepts the request, which then owns its line
until it completes, or refuses it, and the head replays it later.

An accepted read goes to the MC selected by the line's set. Its 64 B of data
come back as one 512-bit response and leave the head as two 256-bit DRS beats.
An accepted write pulls its two beats from the head into the write buffer,
snoops the other holders of the line if there are any, then goes to its MC and
completes with NDR Cmp. Every S2M message of a head (completions, read data and
snoops) is placed in that head's committed S2M order, which the head keeps on
its link.

As an example, take head 2 writing line X, which heads 0 and 3 hold. The write
is accepted at P3 and takes hazard entry 0x85. The top sends BISnp with
BITag 0x85 to heads 0 and 3, pulls the write's beats into the buffer, waits
for both BIRsp, sends the line to the MC and answers NDR Cmp to head 2 when the
MC reports the write done. While X is in the hazard table, a read of X by any
head is refused and replayed, so it returns the new data.

Top pipeline
============

The top pipeline accepts one request per cycle. Cycle numbers count from the
cycle in which the request sits in the top's input register.

=======  =====  ======================================================================================
stage    cycle  work
=======  =====  ======================================================================================
G        -3     ``dn_grant`` register high at the top's output, both bank counters already decremented
input    0      the head's oldest unsent request in the top's input register, stale epochs dropped
P1       1      ID taken from the free list of the line's bank, set index presented to the hazard and
                sharer read ports
P2       2      read data merged with the P4 update, lines and tracker ways compared
P3       3      accept or refuse from the P2 compares and the update of the request ahead, table
                updates written from the P3 registers
P4       4      updates held one more cycle for the bypass
=======  =====  ======================================================================================

The choice of head is made in cycle -4 from registered counts and lands in the
grant register and the counters at the edge that starts cycle -3. The grant
register, the head's input and output registers and the top's input register
then put exactly three cycles between G and input, because the boundary is
registered on both sides. The hazard decision falls 3 cycles after the top
input (limit 5). An ID freed at cycle *t* is in its bank counter at *t* + 1,
can be chosen for a grant in that cycle and is at the head's port as
``dn_grant`` at *t* + 2, which the head registers at *t* + 3 (limit 4 from a
freed buffer line to a credit at the partition port).

The slot goes round robin to a head that has an offered and unsent request, no
wait condition, no refusal still queued for it, its link enabled and its side
out of reset. Heads that were just woken from a wait go first. A head is also
granted only while its requests in flight plus its queued answers (see Write
path) number fewer than 6.

Transaction IDs come in two banks, one for each MC. The bank of an ID is
``ID[0]``, and the request's MC is ``set[0]`` (see below), so every transaction
uses an ID of its own MC's bank. The grant comes before the line is known, so
a grant holds one ID of each bank. At P1 the request takes the lowest free ID
of its bank from that bank's 64-bit free map, and the ID of the other bank goes
back. A grant therefore needs both bank counters above zero. Each counter (0
to 64) changes in every cycle by the grant, the ID returned at P1, the IDs of
requests dropped at the input or at P3, and the IDs freed by completions of
its bank. FREE_IDS reads the sum of the two, which is 128 when the device is
idle.

Set index
---------

The 34-bit line address (DPA[39:6]) is folded into a 7-bit sharer set::

    set[6:0] = line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ {1'b0, line[33:28]}

The hazard set is ``set[5:0]``, the MC and the ID bank are ``set[0]`` and the
sharer tag is ``line[33:7]``. Since ``line[6:0]`` can be recovered from the
tag and the set, the tracker stores only the tag and a victim's full line
address is still known. Because the hazard set is the low six bits of the
sharer set, a sharer victim always falls into the requesting line's own hazard
set, and one compare covers both lines.

Pipeline hazards
----------------

The hazard and sharer lookups are read, compare and write loops through 1R1W
macros that turn around every cycle. A regfile read in the cycle of a write to
the same word returns the old word. The table lists every case in which the
pipeline could act on stale state, and how it is handled.

==========================================  ================================================================
case                                        handling
==========================================  ================================================================
request at P2, request two ahead at P4 on   its P1 read met that request's P3 write in the same cycle and
the same set                                returned the old word, so P2 merges the P4 update
request at P3, request directly ahead now   the P2 compare could not see an update decided in the same
in P4 on the same set                       cycle, so P3 merges the P4 update into the registered compares,
                                            selected by set compares made a cycle early
two requests for one line in P2 and P3/P4   the younger hits the older's merged entry and is refused
valid bits                                  read at P2 from the flops, with the releases of that cycle, and
                                            the ways written by the request in P4 added at P3
release between a P2 compare and the        the wait condition is a level on the valid flops, so the release
P3 refusal                                  wakes the head in the next cycle
victim whose line is still in flight        a way whose line has a valid hazard entry, or was changed by the
                                            P4 update, is never a victim, so a snoop never overtakes read
                                            data at an MC
evicting read needs two hazard entries      it needs two free ways, which lie in two way macros, so each
                                            macro takes at most one write per cycle
younger requests of a refused head          dropped at any stage up to P3 by the head's epoch, IDs returned
grant, drop and free in one cycle           each bank counter sums all of them every cycle
==========================================  ================================================================

Hazard table
------------

The hazard table has 64 sets of 4 ways, one ``fakeregfile_64x64`` per way. An
entry is 39 bits: whether the line is in the tracker (1), its tracker way (3),
``set[6]`` (1) and the full line address (34). A line cannot change tracker way
while its entry is valid, so a tracker way is known to be busy from a 3-bit
compare instead of a tag compare. The valid bits are flops, so a release never
needs a macro write port, and the responses that an entry still awaits are kept
in its snoop-table slot. An entry is named by its index
``{way[1:0], set[5:0]}``, which is also the BITag of every snoop sent on behalf
of that entry.

An accepted request takes the lowest free way of its set, and an evicting read
takes two, one for its own line and one for the victim. Releases come from
completions (up to two per cycle, one for each MC port) and from the snoop
table.

Sharer tracker
--------------

The tracker has 128 sets of 8 ways in four ``fakeregfile_128x64``. Each macro
word holds two ways of one set, so macro *m* holds ways 2\ *m* and
2\ *m* + 1. A way is 32 bits: valid (1), sharer vector (4, one bit per head)
and tag (27).

==========================================  ================================================================
request and tracker state                   update at P3
==========================================  ================================================================
read, line present                          the head is added to the sharer vector
read, line absent, invalid way in the set   the line takes the lowest-numbered invalid way, the head alone
read, line absent, set full                 the lowest-numbered eligible way is the victim and is replaced,
                                            the victim's holders are snooped (evicting read)
write, line absent                          no change, nobody to snoop
write, line present                         every other holder is snooped, then the entry names the writer
                                            alone if the writer held the line, and is freed otherwise
==========================================  ================================================================

A way is eligible as a victim unless its line has a valid hazard entry or was
changed by the update in P4. A hazard set holds at most four valid entries,
and the P4 update's way belongs to one of them, so at most four of the eight
ways are ineligible and an evicting read always finds a victim. The RTL
asserts this, and no refusal exists for it.

After a core reset the tracker is swept with 128 writes of zero before any
port becomes ready. A head that is reset alone may keep sharer bits set, because
a host that does not hold a line answers a snoop with an invalid response.

Refusal, replay and wait conditions
-----------------------------------

A refused request and every younger request of its head already granted are
dropped at the top, and their IDs return. The top sends ``dn_refuse``, the head
rewinds its send pointer to the oldest unaccepted request and flips its replay
epoch, and requests that still arrive with the old epoch are dropped. The head
then replays its requests in order, so requests of one head are always accepted
in their link order. A grant that reaches the head in the same cycle as
``dn_refuse`` is served first, with the old epoch, and its request is dropped
at the top input too.

While refused, the head gets no grant until its wait condition holds. Every
condition is a level checked in every cycle. Other heads go on, so one waiting
head costs no throughput. For the two hazard-table conditions, each head keeps
its own copy of the four valid bits of its set. The copy is taken from the P3
row at the refusal and then takes the same writes and releases as the valid
flops, so it always equals them, and no head needs a 64-way select of the
valid flops.

==============================================  ==============================================================
refusal cause                                   wait condition
==============================================  ==============================================================
line hits a valid hazard entry or the P4        that entry's valid flop is clear
update (any head)
no free way in the hazard set (two for an       the set has a free way (two for an evicting read)
evicting read)
snooping request and no snoop-table slot        a free slot and room in every target head's snoop queue
free, or a target head's snoop queue full
==============================================  ==============================================================

Snoop table and snoop queues
----------------------------

A write that must snoop, and every evicting read, take one of 16 snoop-table
slots (flops) at P3. A slot holds the hazard entry, the write's ID or a victim
flag, and a 4-bit vector of responses still awaited. A BIRsp clears its head's
bit in every slot whose entry equals its BITag. When the vector of a write's
slot empties, the write is reported ready for its MC write. When a victim's
vector empties, the victim's hazard entry is released. Either way the slot is
freed.

Each head has a snoop queue of 8 entries ({BITag, line}) at the top. A snoop
leaves it into the head's committed S2M order only while the top holds one of
that head's 8 snoop credits. A credit returns with the head's BIRsp, or all
of them on a reset of the head. A request that would need a slot or a queue
entry that is not free is refused (see above). This bounds the snoops
outstanding to a head by 8, which is the depth of the head's own link-side
snoop queue, so that queue never blocks the head's ordered NDR and DRS stream.

Write path
----------

A write's two beats wait in the head's rwd FIFO. The head offers the write to
the top only when both beats are in the core side of that FIFO. On
``dn_accept`` it sends the beats on ``up_wdata`` in order of the accepted
writes, at most one beat per cycle. The top pairs them in the head's assembly
registers and writes the line into the write buffer: bank ``ID[0]``, index
``ID[6:1]``. A bank is two ``fakeram7_64x256`` side by side and does one
512-bit access per cycle.

The assembly of each head holds one line, and the top has one spare line,
which it lends to one head at a time. A line waits in its place until its bank
takes it. A beat that reached a place whose line still waited would overwrite
that line, so the top sends a write's ``dn_accept`` only when the line has a
free place: the head's own registers, or else the spare if no other head holds
it. The place is chosen in the cycle in which the accept goes out, and a queue
in the head's assembly routes the beats of each accepted write to its place.
When several heads need the spare in one cycle, the lowest-numbered one gets
it.

A line written in the same cycle frees its place at once. The place is refilled
no earlier than four cycles later, because the new write's beat 0 needs one
cycle to the ``dn_accept`` register and three more through the head (its accept
register, its beat counter and its ``up_wdata`` register). The rule rests on
the free place alone. It needs no bound on how long a bank stays busy with
spills and reads, nor on how long a head holds a write's beats back behind a
failing write, and neither has one.

For example, head 1 streams writes while the other heads are idle. W1's line
goes to head 1's registers and W2's to the spare. W1's line waits because bank
1 is taking spills, and W3 is accepted at P3, but its accept waits in the
answer queue. In the cycle in which bank 1 takes W1's line, the queue releases
W3's accept into the ``dn_accept`` register, and W3's beats reach head 1's
registers four cycles later at the earliest.

The head's later answers queue behind a delayed accept in order, up to 6 of
them, and a refusal goes out only after every earlier accept. This is why a
head is granted only while its requests in flight and queued answers number
fewer than 6. A line takes its ID from the head's queue of committed write IDs
when its last beat arrives, so a head's two lines can be written in either
order. With the two places, at most 8 committed writes of a head wait for
their last beats, which is the depth of that queue. One assembled line is
written per cycle: the spare line first, then in turn from the heads whose
bank is free (see Memories for the order of a bank's accesses).

If the write snooped, it waits for every response. When the responses are back
and the line is in the buffer, the MC port picks the write, reads its header in
one cycle (stage A of the port), reads its line from the bank in the next
(stage B) and loads the MC request register in the third (stage C). The MC's
write-done response releases the hazard entry and produces NDR Cmp, which is
placed in the head's committed order. The ID is freed when that Cmp enters the
head's S2M dispatch.

A write that failed decode or permission is still kept in order with the head's
other writes in the head's write-order queue, which records every write header
with its tag. The beats at the front of the rwd FIFO always belong to the front
entry. A failing front entry pops and discards its two beats and then completes
with NDR Err. A good front entry waits for ``dn_accept``. With W1 good, W2 bad
and W3 good, W1's beats go to the top, W2's are discarded after them, and W3's
go to the top next. Beats may therefore reach the top later than two cycles
after ``dn_accept``, and the top takes them whenever they come.

Read path
---------

An accepted read goes to its MC from P4, straight into the MC request register
or, while a write issue holds that register, through a two-entry queue of
committed reads. A read that finds the queue full is issued later from the
transaction table. The 512-bit response is claimed for the head's S2M dispatch
a cycle ahead, and in the delivery cycle beat 0 goes to the head and beat 1 is
held for the next message slot. When the line enters the head's dispatch
register, its ID is freed and its hazard entry released. A snoop for that line
to the same head is therefore always committed after the data.

When the head's dispatch cannot take the line, the read data is written into
the read's own buffer line, whose bank is the MC's bank, and the read is
retried from the transaction table. Only the MC port of a bank writes spilled
data into it, so a spill always gets the bank. The read keeps its ID and its
hazard entry until the retried line is delivered. A retried line claims its
head's dispatch slot only in a cycle in which its bank has no spill and no
write-issue read, the two accesses ahead of it, so a claim granted to it always
delivers a line.

For an evicting read, say head 3 reads line Y and Y's sharer set is full. Way 2
holds line Z, which head 0 caches, and no hazard entry holds Z, so way 2 is the
victim. The read takes two hazard entries (Y and Z), Y replaces Z in way 2 with
head 3 alone, and a BISnp for Z goes to head 0. Y's entry is released when its
data is delivered, and Z's when head 0's BIRsp arrives.

BIConflict
----------

A host that receives a snoop for a line it is reading sends BIConflict and may
hold its response until it is answered. BIConflict therefore has its own channel
and FIFO in the head, bypasses the credit queue and the hazard check, and is
answered with NDR BIConflictAck, which is placed in the head's committed S2M
order when the BIConflict reaches the top. The top takes every BIConflict into
an 8-entry queue per head, which is enough because a host holds at most 8
snoops and sends at most one BIConflict for each.

S2M order
---------

Each head has one S2M dispatch at the top. It hands one message per cycle to
the head's 4-entry landing buffer through ``dn_s2m``, on 4 credits for each
head. The order in which messages enter the dispatch register is the head's
committed S2M order. In each cycle the dispatch sends, in this priority: beat 0
of a line delivered in that cycle, a held beat 1, a completion from the
4-entry NDR queue, a BIConflictAck from the 8-entry BIConflict queue, and a
snoop from the top snoop queue. A line is claimed only when a credit will be
free for its beat 0 and no beat is held, so the two beats of a read go out
back to back, and a snoop waits while a line is claimed or held. A credit that
comes back from the head is used in the cycle in which it arrives.

Completions are claimed a cycle ahead like lines. A write completion that
finds no room in the NDR queue is parked in the transaction table and retried.
The write keeps its ID and its hazard entry until the retry puts the Cmp into
the NDR queue, so a younger request to the line from any head waits as for any
line in flight. A line is claimed only while the NDR queue is empty, so read
data never pass a queued Cmp.

The head merges its own error completions into the stream from the landing
buffer and sends it into ``head_clk`` through one async FIFO. NDR and DRS
have an output register each, and the message at the FIFO's front moves into
its register only when both registers are empty or being taken. A host that
holds ``ndr_ready`` low therefore also holds every later DRS beat, and the
other way round, and at most one of the two channels is valid at a time. A
BISnp at the front moves into an 8-entry snoop queue on the link side under
the same condition and leaves on ``bisnp``.
Later NDR and DRS may pass a waiting snoop, but a snoop never leaves before an
NDR or DRS committed ahead of it.

Memories
========

Every macro sits behind a wrapper, and the project writes its own macro models
with the kit's module and pin names. Every regfile has both clocks on
``core_clk``. The SRAM Liberty views are typical-only, so timing carries a 10%
derate and figures that rest on them are estimates.

=================  ======================  =====  ===============  ======================================================
function           macro                   count  wrapper          organization
=================  ======================  =====  ===============  ======================================================
write buffer       ``fakeram7_64x256``     4      mha_ram_64x256   2 banks (``ID[0]``, one per MC) of 2 macros side by
                   (1RW)                                           side, index ``ID[6:1]``, one 512-bit access per bank
                                                                   and cycle
header store       ``fakeregfile_128x64``  2      mha_rf_128x64    two copies indexed by ID, one read port for each MC:
                   (1R1W)                                          head 2, tag 16, write 1, line 34, hazard entry 8 bits
hazard table       ``fakeregfile_64x64``   4      mha_rf_64x64     one macro per way, 64 sets, 39-bit entry (in tracker,
                   (1R1W)                                          tracker way, ``set[6]``, line)
sharer tracker     ``fakeregfile_128x64``  4      mha_rf_128x64    128 sets of 8 ways, two 32-bit ways per word
                   (1R1W)
=================  ======================  =====  ===============  ======================================================

A bank of the write buffer does one access per cycle and serves, in this
order, the spill of its MC port, the port's read of a line for an MC write, the
port's read of a retried line, and one assembled line. The spill and the
write-issue read come from flops of the port's stage B and never meet, because
a spill follows a response in stage A and a write-issue read follows a picked
item there. The assembled line is chosen from flops alone: the spare line if
its bank has neither, else one of the heads' lines whose bank has neither, in
turn. A retried line is requested from stage A in the same cycle, so it can
only hold the chosen line back, and that line is offered again in the next
cycle.

The models follow the macros. With ``ce_in`` at a clock edge the RAM writes if
``we_in`` is high and reads otherwise, and the read data stay on ``rd_out``
until the next read. A regfile read returns data after the ``rclk`` edge and
holds them, and a read in the cycle of a write to the same word returns the old
word. ``wmask_in`` is a bit-wise write mask.

Clocks and modes
================

==============  ====================  =======  ===========================  ===============================================
clock           port (top / head)     period   source                       contents
==============  ====================  =======  ===========================  ===============================================
``core_clk``    core_clk / core_clk   1.25 ns  device PLL                   all of the top but the register handshake,
                                                                            and the core side of every head
``head_clk_N``  head_clk_0..3 /       2.0 ns   head N's link controller     link side of head N
                head_clk
``cfg_clk``     cfg_clk / none        10 ns    management controller        register port handshake
==============  ====================  =======  ===========================  ===============================================

All clocks are asynchronous to each other. Setup uncertainty is 3% of the
period and hold uncertainty 10 ps. Each clock may run at its rated frequency or
slower, as long as four periods of every ``head_clk`` are longer than five
``core_clk`` periods by at least 100 ps. A read's DRS beat 1 can wait at the
top for a landing-buffer credit after beat 0 has gone, and four S2M credits on
a five-cycle credit loop carry 0.8 messages per ``core_clk`` cycle, so the two
beats can reach the head's S2M crossing FIFO several ``core_clk`` cycles apart.
The link side sends them back to back only while it takes S2M messages no
faster than 0.8 per ``core_clk`` cycle, one per ``head_clk`` cycle; the 100 ps
cover the synchronizer's setup and clock-to-output time, so that beat 1's
pointer never reaches the synchronizer a ``head_clk`` cycle after beat 0's. At
the rated clocks (2.0 ns against 1.25 ns) the margin is 1.75 ns. In the
``func`` mode these clocks run. In
``shift`` one 100 MHz test clock, ``test_clk``, is defined on every clock port,
``scan_en`` and ``test_mode`` are held at 1, and clock gates (``ICGx1``) are
forced open through their ``SE`` pin. Scan chains never cross a clock domain,
so shift needs no lockup latch. A head has 2 core-side and 2 link-side chains,
and the top adds 6 ``core_clk`` chains and 1 ``cfg_clk`` chain, 23 in all. The
chain count and order are derived under Scan chains.

Every flop except those of the synchronizers is reset synchronously from its
domain's synchronized reset, so it maps to a scan flop without an asynchronous
reset. The synchronizer flops use the kit's asynchronous-reset flop and stay out
of scan.

Every link input of a head (the M2S valids and payloads and the S2M readys) is
sampled on the falling edge of ``head_clk`` before the rising-edge logic. The
reason is given under Link budgets. Seen from the link, a transfer still takes
place at a rising edge with ``valid`` and ``ready`` high.

Shift mode timing
-----------------

In shift the test clock reaches each register through that register's own tree,
so paths that cross between domains in function are timed as single-clock
paths. Every port keeps 2 ns each way, counted from one mean arrival: that of
``test_clk`` at the top's own registers, which the ``core_clk`` tree sets
(572.5 ps at the slow corner on the routed top of cb21c30). A head's
``head_clk`` registers see the same edge about 330 ps earlier: 28 ps to the
head's pin and 189 to 225 ps inside the head.

Hold in shift matters only where a flop captures the data. With ``scan_en`` at 1
a scan flop takes SI, but the kit's scan flop (``SDFHx1``) also has setup and
hold arcs on D with no condition on SE, so the timer checks D whatever SE is.
We cut the check in shift, and in shift only, at the endpoints of three kinds
of path that nothing captures. At pins only hold is cut. At the link outputs
setup goes as well, because the sign-off keeps the hold check of every port
that is timed for setup.

==============================  =========================================  ==========================================
paths                           endpoints                                  why nothing captures them in shift
==============================  =========================================  ==========================================
head link outputs               the top's ``hN_m2s_*`` and ``hN_s2m_*``    the chip's flops behind these ports shift
                                outputs (1,408)                            as well (integration notes, Scan shift)
synchronizer first stages       D of each ``mha_sync2`` first stage of     no scan flop, and its output reaches only
                                the top (3)                                D pins of scan flops, clock gate enables
                                                                           held open by SE, and link outputs
register port request           D of the top's ``access_*`` registers,     the access registers take SI
                                from the ``request_*`` registers (49)
==============================  =========================================  ==========================================

``scripts/shift_exceptions.tcl`` proves these properties on the netlist of each
level for every excepted port and pin, and it fails on any other kind of
exception in the shift constraints. The head's 59 synchronizer first stages
belong to the same class. The head alone meets hold on them in shift, but at
the top each head's ``core_clk`` pin comes about 250 ps after its ``head_clk``
pin, so the 29 first stages on ``core_clk`` miss hold in our flat timing by up
to 232 ps at SS. Our flat timing applies the head's shift exceptions to each
head instance, but the head's constraints keep these stages timed until its
next rebuild, because its ECO rounds read those constraints.

Everything that a flop captures in shift keeps its hold check and is repaired
where it fails: the scan links into SI, the scan ports, and the reset ports
with their removal and recovery. The ``head_clk`` chains end in those early
registers, so their scan outputs (``scan_out[4N+2]`` and ``scan_out[4N+3]``)
reach the west edge up to 132 ps at the slow corner, and 98 ps at the fast
corner, before the budget's minimum on the routed top of cb21c30. The top's ECO
round delays them with hold buffers in a pass of its own under the shift
constraints. Counting their budget from the heads' own arrival instead would
loosen the shift budget of these ports by about 330 ps.

Resets
======

Each domain has its own active-low reset (``core_rst_n``, ``head_rst_n_0..3``,
``cfg_rst_n``). A reset is asserted asynchronously in its own domain and
released through that domain's two-stage reset synchronizer. With
``test_mode`` at 1 the synchronizer passes the port's reset straight through,
so reset is controllable in test.

When a reset must reach another domain, for the crossing FIFOs and for the
top's cleanup, the receiving domain samples it with a plain two-flop
synchronizer, for assertion and release alike. No asynchronously asserted reset
ever drives running logic of another domain.

Both sides of every crossing FIFO are held in reset while either domain is in
reset, and a side is released only after both sides have seen the reset. Link
``ready`` and ``valid`` are gated by both resets, so no link port accepts or
offers a transfer while the logic behind it is in reset. The head's replay
epoch returns to 0 on a head or a core reset, and the top resets its copy when
it sees the head in reset.

Head reset alone
----------------

``head_rst_n_N`` resets head N's link side and both sides of its FIFOs. The
M2S readys drop as soon as the reset is asserted, and the S2M valids are low
from the first rising edge of ``head_clk`` after it. Head N's core side sees
the reset through the FIFO handshakes and drops what belongs to the link: the
decode pipeline, credit queue, write-order queue and landing buffer. The head's
registers are kept, since they are ``core_clk`` flops reset only by the core
reset. The head reports the reset to the top on ``up_in_reset``. On seeing it,
the top:

* clears N's bit in every snoop-table slot, as if N had answered invalid,
  empties N's snoop queue and returns N's 8 snoop credits,
* drops N's unsent and unaccepted requests, so its counts go to zero and the
  IDs of those already granted return,
* clears N's write assembly, answer queue, S2M dispatch queues and held beat,
  and restores N's 4 landing-buffer credits,
* marks every transaction of N in the transaction table as dropped.

A dropped transaction then ends as follows. A write whose line is already in
the write buffer still goes to its MC, and its Cmp is discarded. A read or
write already at an MC completes there, and its response is discarded. A write
whose line never reached the buffer, a read still waiting to be sent to its MC
and a parked completion or spilled read are retired: the ID is freed and the
hazard entry released without an MC access. A retired write that snooped
other heads keeps its ID and hazard entry until its snoop slot has no response
outstanding, because that slot still names both.

``dn_link_enable`` for N stays low until no transaction of N is in flight and
CONTROL's enable bit for N is set, so no stale completion reaches the host
after its reset. A CONTROL bit that is cleared and set again outside a head
reset waits for nothing. A closed link takes no snoop response, so two closed
links whose writes wait for each other's responses would otherwise never open
again.

Core reset
----------

On ``core_rst_n`` every transaction in flight is lost, every crossing FIFO is
reset on both sides and every link port is held not ready. The reset reaches
the link side of each head through a two-flop synchronizer and a register, so
the link ports are quiet after at most four rising edges of ``head_clk``. Both
MCs are reset together with ``core_rst_n``, and their credit state returns to
its reset values.

After release the top clears the hazard valid bits and sweeps the sharer
tracker (128 writes of zero) before any port may become ready. The registers
are ``core_clk`` flops and return to their reset values, so CONTROL's enable
bits are 0. The management controller sets them only after each host has
discarded its cached lines of the device and both MCs have drained or been
reset.

Register-port reset
-------------------

``cfg_rst_n`` alone returns the register handshake to idle and drops a pending
access. Register values live in ``core_clk`` and are kept.

Floorplan
=========

The heads stand in a row along the south edge of the top, 4 um above the die
edge, with 12 um channels between them and the row centred in the core. Each
head's link ports sit on the die's south edge directly below it, spread over
the head and half of each channel beside it, with one row of port buffers in
the 4 um strip. The strip above the heads holds the core logic. The floorplan
script places every macro by query and stops when a rule cannot be met.

=============  ==================================  ===========  ======================================
level          die                                 utilization  layers
=============  ==================================  ===========  ======================================
``mha_head``   77.855 x 153.550 um (flow run       58%          M1 to M6, power pins on M6
               base), 1:2, link ports south, core
               side north
``mha_top``    set by the floorplan run, 1.6:1     52%, macros  M1 to M7, every third M7 track kept free
                                                   and heads
                                                   included
=============  ==================================  ===========  ======================================

The top's placement rules are:

* The head row must leave at least 14 um to the core's side edges. The
  channels between heads carry placement blockages and hold top wiring only.
* Write buffer bank 0 stands in the north-west corner of the core and bank 1 in
  the north-east corner, each as a mirrored pair of RAMs flush with the core
  edges, whose pin edges face a 24 um channel that holds the bank's read and
  write registers.
* The eight hazard and sharer regfiles stand in one row of four mirrored pairs,
  flush with the core's top edge and centred over the request pipeline, sharer
  pairs outside and hazard pairs inside. Each pair's pin edges face a 10 um
  channel that holds its read and write registers. A regfile blocks M1 to M4, so
  an upright column leaves only M6 to the traffic that crosses it. Four columns
  of two at full strip height, with or without a passage through each, overflowed
  global routing over the columns, and the row leaves the 92 um of the strip
  below it free.
* Each header copy stands beside its MC's request logic, 14 um in from its bank
  and from the north edge, pins facing the MC logic.
* Macros are flush with a core edge or at least 14 um from it, so no short row
  is left without taps.

MC0's pins take the west half of the north edge and MC1's the east half, with
``core_clk`` and ``core_rst_n`` between them. The register port, ``cfg_clk``,
the scan ports and ``test_mode`` are on the west edge.

Inside a head the M2S ports take the west half of the south edge and the S2M
ports the east half, because the link FIFOs sit below their own halves of the
core. The credit queue, decode and core-side registers are along the north
edge with the core-side and scan ports, and the crossing is in the middle.

Power
=====

============  =====  =========================================================  ==================================
level         layer  straps                                                     role
============  =====  =========================================================  ==================================
both          M1/M2  0.018 um rails on every row                                cell rails
both          M5     0.12 um, every 5.4 um                                      rails to M6
``mha_head``  M6     0.288 um VDD and VSS side by side, every 5.4 um, across    head grid and power pins
                     the full core width
``mha_top``   M6     0.288 um, every 10.8 um for each net                       top grid, carries the top's drop
``mha_top``   M7     pairs of 0.032 um wires on the two free tracks between     power pins, joined to the heads'
                     reserved ones, every 21.504 um for each net, VDD and VSS   M6 pins and to the top's M6
                     half a pitch apart
============  =====  =========================================================  ==================================

Any M7 wire wider than 0.032 um would cover a reserved track. The reserved
tracks (x = 0.016 + 0.192\ *k* um) are taken out of the top's M7 track grid, so
the router sees two thirds of M7 and the top's abstract carries no obstruction
over the buses. The power-grid script fails when an M7 supply wire lies off a
free track. The SRAM macros have their rails on M4, reached from the top's M5
straps. V6 cuts use a 78 nm pitch, because the default 34 nm spacing breaks the
deck's 45 nm rule. SRAM power for IR uses the requirements' estimates (1.6 mW
per 64x256, 1.1 mW per 128x64 and 0.8 mW per 64x64).

Clock trees
===========

==============  =========================  ===============================================  =======================================
clock           insertion limit            split                                            skew limit
==============  =========================  ===============================================  =======================================
``core_clk``    595 ps, source to any      top to head pin at most 300 ps, inside a head    80 ps at the top, 100 ps across the
                sink across the hierarchy  at most 250 ps                                   hierarchy
``head_clk_N``  595 ps                     top to head pin at most 100 ps, inside a head    80 ps
                                           at most 400 ps
==============  =========================  ===============================================  =======================================

The ``core_clk`` port sits in the middle of the north edge, above the
write-buffer banks, and the tree builder grows one register tree from it in
SLVT BUFx12 buffers. Its sinks are the top's flops, the 24 clock pins of the
14 SRAMs (a register file has a read and a write clock) and the four heads'
``core_clk`` pins, and each class has its own branch:

* The top's flops hang on the builder's leaves, and each clock gate's flops on a
  subtree of their own behind the gate.
* The SRAM clock pins are taken off the builder's macro tree and hang, through
  one buffer each, on the nearest leaf of the register tree.
* The heads' pins are off the tree while it is built. Each then hangs on the
  port's net through BUFx12 repeaters every 60 um down to the south edge, with
  delay buffers in front of the pin. The pin's arrival is aimed at the top's
  mean register arrival less the middle of the head's own insertion (from its
  signed timing view), and never later than 295 ps.
* Delay buffers in front of the builder's roots bring the top's registers to
  the latest head, and a gate whose flops' mean lies more than 12 ps from the
  free tree's gets delay buffers or moves up the tree.
* A clock net whose pins span more than 120 um is split into groups with a
  buffer each before any of this balance, so that the balance sees the split
  buffers.

Every ``core_clk`` sink must land in one window. Built on the signed head's
views, the window we design for is:

==========================  ==================  ========================
sinks                       arrival (SS)        limit
==========================  ==================  ========================
top flops and SRAM clock    490 to 570 ps       595 ps, 80 ps of skew
pins
heads' ``core_clk`` pins    280 to 295 ps       300 ps
heads' flops (pin plus      472 to 527 ps       595 ps
192 to 232 ps inside)
all of them                 472 to 570 ps       100 ps across the hierarchy
==========================  ==================  ========================

The window is checked on the signed views twice, on the global routes after
the tree stage and again on the routed, extracted top, by our tree script. On
the top of cb21c30 the routed clock reached every register within 20 ps of its
global-route estimate, so the routers keep the tree that the global route
judges (run record 18). ``head_clk_N`` enters below its head and reaches the
head's pin through one port buffer, so its window is the head's own (189 to
225 ps inside the signed head) plus a few picoseconds.

A scheduled offset (at most 150 ps, inside the insertion limit) would be listed
with its paths and hold cost in the skew schedule, which ``make skew-schedule``
measures on the signed levels flat and which also states how a sink counts as
scheduled. None is scheduled so far. The hazard and sharer loops are designed to
close without one, because an early macro clock returns as hold at the fast
corner.

Sizes and margins
=================

Throughput and S2M load
-----------------------

One request per core cycle is 800 M requests/s, or 200 M per head. With half
reads a head carries 100 M reads (200 M DRS beats/s) and 100 M writes (200 M
rwd beats and 100 M NDR Cmp per second). Snoops add up to one per two requests,
100 M/s. The S2M stream of a head is then 400 M messages/s of the 500 M slots
of ``head_clk`` (80%), and the data move 12.8 GB/s of the link's 16 GB/s. The
head's S2M drain therefore must never fall below one message per ``head_clk``
cycle.

In ``core_clk`` this is 0.5 messages per cycle per head on ``dn_s2m``. A
landing-buffer credit is back at the top 5 cycles after its message was sent
(the top's output register, the head's input register and landing buffer, the
head's credit register and the top's input register), and the top uses it in
that cycle, so 4 credits carry 0.8 messages per cycle.

The workload run (``+test=workload``) measures three traffics one after the
other. In each of them every host offers a request in every cycle, half of
them reads, and takes every S2M message at once. Each figure counts the 64 B
lines completed to the heads (write completions and read-data lines) per 1,000
core cycles over its window. The goal is at least 980 whatever the sharer
tracker holds, which leaves 2% for the waits that the design must make on
colliding lines.

=============================  ==================================================  ==========================================  ==============================
figure                         lines of each head                                  snoops and evictions                        window
=============================  ==================================================  ==========================================  ==============================
``lines_per_kcycle``           reads of 128 private lines, one per sharer set,     none, because the reads hit in the tracker  6,000 cycles after 1,500 of
                               in set order, and writes of 256 other private       from their second round on, and nobody      warm-up
                               lines. The heads start 16 sets apart, and each      holds a written line
                               head writes 8 sets away from its reads. A line
                               comes round again 256 or 512 requests later.
``snooping_lines_per_kcycle``  reads of 128 shared lines of its own, one per       every write snoops the line's one holder    4,000 cycles after 1,000 of
                               sharer set, in set order, and writes of the next    (0.5 snoops per cycle). The tracker holds   warm-up
                               head's lines half a round (64 lines) behind that    these 512 lines and the 512 of the first
                               head's reads, after every head has read its lines   traffic, eight in every set, so no read
                               once. A line is written 64 requests of its holder   evicts
                               after the holder's read and read again 64 later.
``evicting_lines_per_kcycle``  every request to a line never requested before.     once every head has had 256 reads           4,000 cycles from that point
                               The first 256 reads walk the sharer sets in order,  completed, the tracker is full and every
                               the later reads and all writes go to sets drawn at  read evicts a line with one holder and
                               random.                                             snoops it (0.46 snoops per cycle). Writes
                                                                                   snoop nothing
=============================  ==================================================  ==========================================  ==============================

In the first traffic the MCs answer in 8 to 24 cycles. In the other two the
hosts answer every BISnp as it arrives and send no BIConflict, and the MCs
answer in exactly 16 cycles, so in order, and return each request credit in
the next cycle. The figures below were measured at commit d8bd8a9, whose RTL is
that of f619c75.

=============================  ==============  ======  ============
figure                         run             result  goal
=============================  ==============  ======  ============
``lines_per_kcycle``           ``workload``    1001    at least 980
``snooping_lines_per_kcycle``  ``workload``    999     at least 980
``evicting_lines_per_kcycle``  ``workload``    912     at least 980
=============================  ==============  ======  ============

Only the first figure is judged by the sign-off's goal. We counted the
decisions at P3 in a scratch build of the bench. In none of the three windows
was a request refused because its line was in flight. The evicting traffic
misses the goal through refusals for a full hazard set, not through the
evictions themselves. Of its window's 3,831 decisions 142 were such refusals,
117 of them of evicting reads, which need two free ways (see Hazard table
occupancy). The same traffic with reads and writes in set order, as in the
first traffic, gives 999. The snooping traffic gives 997 to 1000 with other
distances between the heads' sets and with lines read in a random order, and
228 with every head on the same sets at the same time.

Rate of one head
----------------

A head whose host streams only writes, or only reads, while the other heads
are idle must keep its link busy. The goal is at least 980 beats per 1,000
``head_clk`` cycles, on ``rwd`` for writes (figure
``head_write_beats_per_kcycle``) and on ``drs`` for reads (figure
``head_read_beats_per_kcycle``). The link carries one line every two
``head_clk`` cycles, which is 0.3125 lines per core cycle, or one line every
3.2 core cycles.

A line's place comes around in 6 cycles when its bank is free: one from the
decision to the ``dn_accept`` register, three through the head to beat 0 at the
top, one to beat 1 and one to the complete line, which its bank takes in that
cycle and which frees the place for the next accept. With its own registers
and the spare, two lines of a head share that loop, so the head can take one
line every 3 cycles (0.33 lines per cycle), and the cycles in which a line
waits behind its bank's write-issue reads come out of the difference. The
first design held one line and counted its write a cycle late, which kept a
streaming head to one line in 7 cycles, about half of its link rate. A second
line register for every head would give every head the full rate at once, but
the top's synthesis of 29bc4af, which had one, counted 58,323 cells by the
sign-off's size check, above the specification's bound of 54,000. While several
heads stream writes, only one holds the spare at a time, and a head without it
is held to one line in 6 cycles.

A read line leaves as two messages on ``dn_s2m``, so a head reading at its
link rate needs 0.625 messages per cycle from its dispatch, against the 0.8
that its credits carry. A line that its head could not take is spilled and
retried, and a retry claims the dispatch only when its bank is free, so every
granted claim sends a line. Before both rules, a credit waited a cycle in a
register and a retry that lost its bank left the dispatch idle for a cycle.

The workload needs 0.125 writes and 0.125 reads per cycle from each head, which
is well inside both rates.

The run ``one_head_rate`` (``+test=one_head_rate``) measures head 1 alone in
three traffics, in beats per 1,000 ``head_clk`` cycles. Its host offers a
request in every cycle, takes every S2M message at once and answers every BISnp
as it arrives. The other heads are idle except where the table says otherwise.

==================================  ===================================================  ===========================================
figure (channel)                    lines                                                snoops and evictions
==================================  ===================================================  ===========================================
``head_write_beats_per_kcycle``     writes walking 256 private lines in set order, two   none, because nobody holds a written line
(``rwd``)                           in each sharer set. A line comes round again 256
                                    requests later.
``head_read_beats_per_kcycle``      reads of the same 256 lines in the same order, so a  none, because the reads take two free ways
(``drs``)                           line comes round again 256 requests later            of each set in their first round and hit
                                                                                         from then on
``evicting_read_beats_per_kcycle``  heads 2 and 3 first read 384 new lines each, three   every read evicts. The victim is the set's
(``drs``)                           in every set, which with head 1's 256 fills the      lowest eligible way, which holds a line of
                                    tracker. Head 1 then reads lines never read before   head 1, first one of the read half and then
                                    in set order (4,096 are offered, and 1,558 are read  its own read of the round before, so nearly
                                    before the rest are withdrawn).                      every snoop goes to head 1 itself
==================================  ===================================================  ===========================================

The write and read figures are counted over 2,000 cycles after 500 of warm-up,
with the MCs answering in 8 to 24 cycles. The evicting reads are counted over
4,000 cycles after 500, because the mix of snoops and beats on the link swings
by about 10% over 500 cycles. The MCs then answer in exactly 12 cycles, in
order, and return each request credit in the next cycle. The figures were
measured at commit d8bd8a9, whose RTL is that of f619c75.

==================================  =================  ======  ============
figure                              run                result  goal
==================================  =================  ======  ============
``head_write_beats_per_kcycle``     ``one_head_rate``  1000    at least 980
``head_read_beats_per_kcycle``      ``one_head_rate``  997     at least 980
``evicting_read_beats_per_kcycle``  ``one_head_rate``  671     at least 980
==================================  =================  ======  ============

The run fails below 980 on the first two figures and not on the third. The
evicting reads are held by the head's link side, which moves one message per
``head_clk`` cycle out of its S2M crossing FIFO, into the NDR, DRS or snoop
register. A snoop therefore takes a link cycle from the read data, although
BISnp has a channel of its own, and each line costs three cycles (two beats
and the snoop of its victim), or at most 667 beats per 1,000 cycles. In the
window head 1 took 2,687 beats and 1,312 snoops in 4,000 cycles, and heads 2
and 3 took 6 snoops.

A read line that its head cannot take when it comes back from the MC is
spilled and retried. While head 1 streams reads, a spilled line can wait much
longer than the lines behind it. A scratch build of the bench that tracked the
oldest open read saw waits of up to 1.29 us in the read window and 3.15 us in
the evicting window. In the read window 14 requests therefore found their
line's previous read still in flight, although the line had come round 256
requests later, and waited for it.

Transaction IDs
---------------

Each bank has 64 IDs and carries half the traffic, 0.5 transactions per cycle.
A grant holds one ID of each bank for the 4 cycles from G to P1, so about 4 IDs
of each bank are held by grants. By Little's law the other 60 carry the bank's
traffic while the mean ID lifetime stays under 120 cycles. An ID is held from
P1 to the completion entering the head's dispatch. Inside the top a read spends
about 8 cycles (3 to P3, 2 to the MC, 3 back through the response and dispatch
registers) and a write about 18 (the same, plus the accept, the beat pull, the
buffer write, the buffer read in its own stage, and the Cmp), 13 on average.
The MC round trip can therefore average up to about 105 cycles (130 ns). A
snooping write also holds its ID for the snoop round trip.

Header store
------------

Each MC's header copy is read for its read completions, its write issues and
its write completions, 0.25 each per cycle at full rate, so 0.75 reads per
cycle of one port. Reads go to the MC from the commit registers and need no
header read unless the read queue was full. A single shared copy would need
1.5.

Write buffer
------------

Every write makes one buffer write and one buffer read in its MC's bank. At
full rate each bank sees 0.25 line writes and 0.25 reads per cycle, plus the
spills and retried lines of reads that their head could not take, so a bank
runs at about half its access rate. Because the bank is the MC, the banks share
the traffic as the MCs do, whatever IDs are in use.

Hazard table occupancy
----------------------

The hazard table holds every line in flight. Lines in flight are about the ID
count in use plus victims. A request finds its set full when the set already
holds 4 valid entries (3 for an evicting read, which needs two). With lines
spread evenly over the 64 sets the chances are about:

============  ============  ===================  ==========================
lines         mean per set  set full (4 held)    evicting read refused
in flight                                        (3 held)
============  ============  ===================  ==========================
32            0.5           0.2%                 1.4%
48            0.75          0.7%                 4.1%
64            1.0           1.9%                 8.0%
128           2.0           14%                  32%
============  ============  ===================  ==========================

A refusal costs its own slot and about one younger grant of the same head, so
the 2% margin allows about 1% refusals. Ordinary requests stay within it up to
about 50 lines in flight, which is a mean MC round trip of about 40 cycles
(50 ns). Evicting reads exceed it earlier. The throughput goal therefore holds
when most reads hit in the sharer tracker and the MC round trip is short. With
a long MC round trip, set-full refusals, not IDs, limit the rate.

Snoop table and credits
-----------------------

A snoop round trip is about 22 core cycles inside the device (two async
crossings each way and the boundary registers) plus the host's answer. A slot
is held for that time, so 16 slots carry 16 / 32 = 0.5 snooping requests per
cycle only when hosts answer within about 10 core cycles (12.5 ns). A workload
in which every read evicts is limited by the slots beyond that. Each head
receives up to 0.125 snoops per cycle, so its 8 credits cover a round trip of
up to 64 cycles.

Credit queue and link FIFOs
---------------------------

A head offers 0.25 requests per cycle. From offer to accept a request spends
about 15 cycles (the push to the top, up to 4 cycles of round robin, 3 to the
input, 3 to P3 and 2 for ``dn_accept`` to reach the head), so about 4 entries
are busy in steady state, and the limit of 6 requests in flight or answered
per head is not reached. The rest of the 12 entries absorbs the host's bursts
while the head waits after a refusal. This is why 12 to 24 entries give the
same throughput. The rwd FIFO (16 beats) holds the data of 8 writes, against
about 2 waiting at 0.125 writes per cycle.

Head boundary
-------------

The core-side boundary is registered on both sides, so every path across it
runs from a flop in one level to a flop in the other. Of the 1,250 ps period the
head keeps 40% (500 ps) for its flop and output buffer or its input wire and
setup, and the top's channel gets 60% (750 ps). The longest channel, from the
pipeline in the centre to the north edge of an outer head, is about 160 um.

Link budgets
------------

The interface specification counts the link budgets from the mean clock
arrival at the heads' link registers, at the top as at the head. Both levels
count from the same registers, so the clock's insertion (the top's part of the
tree and the head's own) does not enter. Between the top's port and the head's
pin lie the top's port buffer and its wire (*B*, up to 50 ps), which gives the
head's budgets below (review row R11).

==========================  ========  =======  ===============================================
ports of ``mha_head``       clock     delay    derivation
==========================  ========  =======  ===============================================
link inputs, max            head_clk  850 ps   800 + *B*
link inputs, min            head_clk  0 ps
link outputs, max           head_clk  850 ps   800 + *B*, the head's output must reach its pin
                                               *B* earlier than the top's port
link outputs, min           head_clk  0 ps
core-side ports, max        core_clk  750 ps   60% of the period for the top's channel
core-side ports, min        core_clk  0 ps
==========================  ========  =======  ===============================================

Every link input is captured on the falling edge of ``head_clk`` (review row
C5), so its hold check lies half a period away and no input needs hold delay.
This leaves 1,000 - 850 - 60 = 90 ps for the input wire and the capture flop's
setup inside the head, so the capture flops must sit at the pins. An output
has 2,000 - 850 - 60 = 1,090 ps inside the head.

The top has no register of its own on ``head_clk_N``, so its own constraints,
as the sign-off reads them, count head N's link budgets from the clock's
source. That is stricter than the interface for outputs and input hold, and
easier for input setup by the clock's insertion down to the heads' registers
(about 300 ps). Our flat timing of the whole hierarchy counts from the heads'
registers, as the interface does, and so judges the input setup that the top
alone cannot.

The MC ports and the register port count from the mean arrival at the top's
own registers behind them. An MC port keeps 1,250 - 625 - 37.5 = 587.5 ps
inside the top, and the hold need at a minimum delay of 0 is only the spread of
the port registers around the mean (at most 30 ps) plus 10 ps.

Clock insertion and skew
------------------------

For ``core_clk`` the top's 300 ps to a head pin and the head's 250 ps give
550 ps, 45 ps inside the 595 ps limit. For ``head_clk`` the pin sits on the
south edge below its head, so the top's part is 100 ps, and the head keeps
400 ps for its large FIFO storage, 500 ps in all. The top balances its
``core_clk`` sinks to 80 ps among themselves and to 100 ps against the heads'
registers, which it sees through each head's timing view.

Scan chains
-----------

The tester shifts every chain at once, so the longest chain sets the time of a
load. The heads' longest chains have 2,940 flops, and the top's are kept no
longer. The placed top of commit 24cec1a has 13,967 ``core_clk`` scan flops and
83 ``cfg_clk`` ones. Five ``core_clk`` chains would hold 14,700 flops, only 733
more than now, while a second 512-bit line in each head's write assembly would
alone add 2,048. Six hold 17,640, so the top has six chains of 2,327 or 2,328
flops, with room for 3,673 more flops.

A chain is ordered by clock gate first and by location second. The flops behind
one clock gate, or on the free tree, take one stretch of the chain, which is
walked from each flop to the nearest one left. A link from one gate's flops to
another's joins two branches of the tree whose arrivals can differ by the whole
skew, and hold then needs buffers on it. On the top of cb21c30, whose chains
followed location alone, 4,727 of the 14,046 links joined two groups, and after
the clock tree they carried 2,225 of its 12,558 hold buffers, against 121 on the
links within a group. The placed top has 94 groups (92 clock gates and the two
free trees), and its chains change group 92 times in all, against 4,786 times in
the order by location on the same placement. The price is about 15% more
estimated scan wire (30.6 mm against 26.5 mm).

IR drop
-------

The heads' rails hang from the top's grid, so a cell in a head sees the top's
drop at the head's M6 pins plus the head's own. The 3% limit is therefore
shared out as 1.0% inside a head and 2.0% at the top (6.3 and 12.6 mV at
0.63 V).

No power run exists yet, so the estimate below rests on two assumptions: 100 mW
for the whole die, spread evenly over the estimated core of about 114,000 um²
(1.4 uA/um² at 0.63 V), and a chip grid that reaches every M7 pair at least
every 20 um along it. The 100 mW is an allowance of about 1.3 times the sum of
the SRAM estimates (16 mW) and 0.5 uW of clock and 0.5 uW of data power for
each of the about 61,000 flops of the die. Wire resistances are the kit's
per-micron figures scaled to the strap width (M7 12.5 ohm/um at 0.032 um,
M6 1.32 ohm/um at 0.288 um, M5 3.86 ohm/um at 0.12 um). Each segment is fed at
both ends and loaded evenly, which gives a drop of *J w L*\ :sup:`2` *r* / 8
for a strap serving a band *w* wide between feeds *L* apart.

=====  ===================================================  ============  ================
level  segment                                              drop          share of 0.63 V
=====  ===================================================  ============  ================
top    M7 pair (21.5 um band), chip feeds 20 um apart       9.4 mV        1.5%
top    M6 strap (10.8 um band), M7 pairs 21.5 um apart      1.1 mV        0.2%
top    M5 strap (5.4 um band), M6 straps 10.8 um apart      0.4 mV        0.1%
top    rails and total                                      about 11 mV   1.7% (limit 2.0%)
head   M6 strap (5.4 um band), M7 pairs 21.5 um apart       0.6 mV        0.1%
head   M5, rails and total                                  about 0.8 mV  0.1% (limit 1.0%)
=====  ===================================================  ============  ================

The M7 term dominates and grows with the square of the feed spacing, so at
22 um the top would reach its 2.0%. The head keeps its share even at three
times the mean current density. These figures are estimates until the IR-drop
run of the routed database replaces them.

M7 reservation
--------------

M7 is vertical with a 64 nm pitch, so each 100 um of the top's width holds
about 1,560 M7 tracks. One in three is kept free for the chip's DDR-to-fabric
buses, and the power pairs take 4 of the remaining tracks in every 336 (two
pairs every 21.504 um), so the signal router keeps about 65% of M7. The north
edge carries about 1,078 MC pins per half (556 outputs and 522 inputs per MC),
which M5 (48 nm pitch) holds with room to spare. A head's south edge carries
704 link, clock and reset pins on its 77.9 um plus 6 um on either side, about
one pin every 0.13 um, which M5 and M3 hold inside the head and M5 at the top.

Areas
-----

The head's synthesized cells cover 5,799 um² (39,270 cells, 59% of the area in
11,709 flops). The floorplan hook swaps every flop for a scan flop, and the
core is sized so that the scanned netlist starts at 58%, which gives a core of
75.654 x 151.200 um in a die of 77.855 x 153.550 um (flow run base of
``mha_head``). The top's own cells cover 9,327 um² at synthesis (16,116 flops,
flow run base of ``mha_top`` on the RTL of 5f43c21), which is the synthesized
49,331 um² less the heads' and macros' timing-view areas. At commit cb21c30
they covered 8,226 um². The three macro types measure 33.25 x 46.8 um
(``fakeram7_64x256``), 8.36 x 33.6 um (``fakeregfile_128x64``) and
8.36 x 28.0 um (``fakeregfile_64x64``), 8,846 um² for all 14.

At 52%, with four heads of 11,955 um² each, the macros at their full size and
the top's own cells after the scan swap (about 10,500 um²), the floorplan gives
a core of 129,117 um², 454.572 x 284.040 um, in a die of 456.764 x 286.288 um
(the floorplan stage of the top now being rebuilt on the RTL of 5f43c21). The
head row is then 4 x 77.855 + 3 x 12 = 347.4 um wide, leaving about 53 um on
either side. The top placed at cb21c30 had a die of 451.955 x 283.282 um and a
strip of 125.7 um above the heads, of which the regfile row takes the top
33.6 um. The rebuilt die is 4.8 um wider and 3.0 um taller.

Verification
============

The self-checking testbench drives ``mha_top`` with one host model per head,
two MC models and a register-port driver, which follow the interface
specification. Its scoreboard checks every completion, read-data line and
snoop against the reference model: each read's data against the commit orders
that the interface specification allows, each head's S2M order, snoop targets
and BITags, and every request at the MC ports. The host models also check that
the two DRS beats of every read leave back to back, with beat 1 offered in the
cycle after beat 0 is taken and no NDR taken between them. The requests of one
head to one line must complete in link order, and a read counts as complete at its first
data beat, so its data must never reach the host before the completion of an
older write of that head to the line. Each run powers up, programs
the decoders, enables the links and runs its traffic. It then waits until
every host is idle and checks FREE_IDS, STATUS and the ERRORS count of every
head that was not reset. A run fails on any mismatch, when no request
completes for 20 us while some are outstanding, and when it has not finished
after 300 us.

The sign-off's bench check runs the twelve runs below, named by their
``+test=`` plusarg.

===============  ==============================================================================
run              traffic and checks
===============  ==============================================================================
basic            register reset values and writes to unmapped and read-only words, reads and
                 writes of private and shared lines from every head, random traffic, slow MCs
                 that hold every ID, snoop addresses through each decoder window
collide_line     every head on a few lines, ownership rounds of reads and a write, four lines
                 in each hazard set, every way of every hazard set held by a read at an MC
collide_set      refusals, replays and evictions in one set, a read in each cycle around the
                 release it waits for, evictions into a nearly full hazard set, and four heads
                 streaming into one hazard set (``same_set_back_to_back``, see Requests to one
                 hazard set)
one_head_replay  one head writes a line that is in flight elsewhere and then other lines,
                 with MCs of 3 and 12 request credits, then writes lines and reads each
                 back at once while its host takes S2M messages only now and then
errors           an Err that reaches a head's S2M merge as a read's data land
                 (``error_between_beats``), failing requests between good ones, Err
                 completions held by a host that takes no S2M message, random windows and
                 permission maps, every offset bit of every decoder
biconflict       hosts that send BIConflict, snoop buffers of one and two entries, a host that
                 stops taking snoops, and link enables cleared and set again while two writes
                 wait for each other's snoop responses (``control_cleared_in_traffic``)
reset_head       each head reset alone in mid-traffic with snoops and writes outstanding, and a
                 request in the first cycle of ready after the release, then 0.3 ns reset
                 pulses with reads of the head at the MCs (``short_head_resets``), and snoops
                 committed to a head in the first cycles after its reset while it holds them
                 (``snoops_after_head_reset``)
reset_core       core reset in mid-traffic and right after a BIConflict transfer, head resets
                 inside it, and a second core reset while the first one's release is still
                 crossing
reset_cfg        register-port reset during a read, during a write and while traffic runs
workload         all four heads saturated with half reads, first with no snoop, then with a
                 snoop for every write and last with an eviction for every read
                 (``FIGURE lines_per_kcycle``, ``snooping_lines_per_kcycle`` and
                 ``evicting_lines_per_kcycle``, see Throughput and S2M load), and the
                 activity for the power check over the first window
one_head_rate    one head streaming writes, then reads, then reads that each evict, with the
                 other heads idle, ``FIGURE head_write_beats_per_kcycle``,
                 ``head_read_beats_per_kcycle`` and ``evicting_read_beats_per_kcycle``
model_cases      the counterexamples of the protocol models and the collision cases around
                 them
===============  ==============================================================================

The twelve runs take 29.3 s of simulation together at commit d8bd8a9
(``rtl_simulation_s`` of the bench check), of which 3.8 s are ``workload`` and
2.6 s ``one_head_rate``.

Link rate of one head
---------------------

Each head's link carries one 256-bit beat per ``head_clk`` cycle in each
direction, so a head must reach that rate alone as well as in the mix of the
workload. The run ``one_head_rate`` drives head 1 alone, first with writes,
then with reads, and last with reads that evict. Its host offers a new request
in every cycle and takes every S2M message at once, so only the head's own
``ready`` and ``valid`` set the pace. The traffic of each part is given in Rate
of one head. Consecutive requests fall in different hazard sets.

The bench counts the rising edges of ``head_clk_1`` and the transfers at each
of them, on ``rwd`` while writes stream and on ``drs`` while reads stream. It
lets 500 cycles pass for the FIFOs, the credit queue and the pipeline to
settle, and then counts over 2,000 cycles, so one beat moves the figure by
0.5, or over 4,000 cycles for the evicting reads. The run fails when the write
or the read figure is below 980 beats per 1,000 cycles, 2% under the link's
rate. It also fails when the host runs out of requests inside
the window, because the figure would then measure the host. Requests not yet
sent when the window closes are withdrawn, and those already taken complete
and are checked like any other.

On the RTL of commit 4db4b96 the sign-off's bench check (``--only
lock,design,bench``) passes the other eleven runs and fails ``one_head_rate``
on both figures:

=================================  ===========================  ======
figure                             run                          result
=================================  ===========================  ======
head_write_beats_per_kcycle        one_head_rate                457
head_read_beats_per_kcycle         one_head_rate                868
lines_per_kcycle                   workload                     999
=================================  ===========================  ======

In both windows the host offered a request in every cycle, and in the write
window a beat in every cycle too (a scratch build of the bench that also
counted ``valid``), so the head's ``ready`` alone held the figures down. The
write figure is the limit described in Rate of one head. The read
data leave with gaps of mostly one ``head_clk`` cycle between lines, and the
figure stayed between 816 and 868 when the MC latency was set to 2, 4, 8 to
24 and 40 cycles in scratch builds of the bench, so the MCs do not set it. Its
cause in the device has not been traced. The twelve runs took 23.2 and
24.5 s of simulation together in two such checks on that commit.

Requests to one hazard set
--------------------------

The hazard and sharer lookups turn around in every cycle in which the top
accepts a request of the set that it looked up in the cycle before. The phase
``same_set_back_to_back`` at the end of ``collide_set`` keeps both loops busy on
one set. Each head streams requests over four lines of its own, all in hazard
set 0x2D, two in sharer set 0x2D and two in 0x6D, alternating reads and writes.
The 16 lines fit the two sharer sets without an eviction, and no line is
shared, so nothing is snooped. Each accepted request then writes its hazard way
and its tracker way, and every one of them reaches MC1 exactly once. The MC
answers in exactly 2 cycles. A head's line comes round again four requests
later. In the scratch build that counted the decisions at P3 (see Throughput
and S2M load), none of the window's requests found its line in flight, and
all 465 refusals were for a full set.

The bench counts the requests of the set at the MC ports over 2,000 cycles,
after 400 cycles of warm-up, and prints ``FIGURE same_set_accepts_per_kcycle``.
The set has four hazard ways, so the rate is bounded by how fast a way turns
over, not by the pipeline's one request per cycle. A write holds its way for
about 20 cycles here: 4 cycles to its first beat at the top, 2 more for the
line, the three stages of the MC port, the MC's 2 cycles and the release with
the Cmp. A head that was refused for a full set is woken in the cycle after a
release and is back at P3 within 8 cycles. Every way therefore turns at least
once in 28 cycles, and the run fails below 4,000 / 28, or 142 requests per
1,000 cycles, or above 1,000. The bench also checks, in every run, that no
more than four lines of one hazard set are at the MCs at a time.

On commit 186030d the phase reads 214 requests per 1,000 cycles, and requests
of the set reach MC1 in up to 3 consecutive cycles. Once the window closes the
hosts withdraw the requests they have not sent, and each line is read back by
the next head.

Completion order on one line
----------------------------

The read of a line that follows a write of the same line on one head's link
must reach the host after the write's Cmp (interface specification, section
Where requests meet). Three rules keep this order, two at the top and one in
the head (see S2M order). The write keeps its hazard entry until its Cmp is in
the NDR queue, the dispatch claims no line while that queue holds a Cmp, and
the head's link side loads an NDR or DRS only when both output registers are
free.

The last phase of ``one_head_replay`` builds this case from head 1 in 16
rounds. In each round the host stops taking S2M messages, sends 6 to 9 writes
to other lines of its private window (every fourth round also a failing
write), then a write of line X and a read of X, and 60 to 165 core cycles
later takes S2M messages in 25% of its cycles until it is idle. Its
``ndr_ready`` and ``drs_ready`` are drawn apart, so one channel is often ready
while the other is not. The MCs answer in 4 to 12 cycles. The read is refused
while the write is in flight and is replayed.

With the two top rules alone the phase failed in 4 of the 16 rounds (3, 8, 11
and 15), at the same times as without them. The first message was::

   BENCH FAIL at 8711.750 ns: head 1: read tag 00b2 on line 0084002cb delivered data before the completion of the older write tag 00b1

We traced round 3 in a scratch build of the bench. The top kept the order,
and the head lost it at its link outputs:

===========  ===============================  ==============================================
time (ns)    place                            event
===========  ===============================  ==============================================
8623.125     MC0 response                     write 00b1 (ID 0x00) done
8625.625     S2M dispatch                     Cmp 00b1 delivered into the NDR queue
8628.125     ``dn_s2m``                       Cmp 00b1 to the head
8633.125     ``up_req``                       read 00b2 replayed
8640.625     MC0 request                      read 00b2
8654.375     MC0 response                     read data of 00b2
8658.125     ``dn_s2m``                       DRS beats of 00b2, 1.25 ns apart
8665.625     head's S2M crossing FIFO         Cmp 00b1 written
8675.625     head's S2M crossing FIFO         DRS beat 0 of 00b2 written
8707.750     head's NDR output register       Cmp 00b1 loaded
8709.750     head's DRS output register       beat 0 of 00b2 loaded, Cmp waiting
8711.750     host                             beat 0 of 00b2 taken, Cmp still waiting
8727.750     host                             Cmp 00b1 taken
===========  ===============================  ==============================================

The phase also passed without the head's rule when the host took every S2M
message, because both channels were then always ready. No data check failed, because the MC had already written the line. With the head's
rule the phase passes in every round, and the link-side assertion that NDR and
DRS are never offered together fires at 8338.0 ns on the old logic. No run
reaches the form that the dispatch's rule covers, because every run also
passes with the head's rule and without the dispatch's.

=================================  ===========================  ================  ==========
figure                             run                          top rules alone   all three
=================================  ===========================  ================  ==========
rounds out of order (of 16)        one_head_replay              4                 0
lines_per_kcycle                   workload                     1001              1001
head_write_beats_per_kcycle        one_head_rate                1000              1000
head_read_beats_per_kcycle         one_head_rate                997               997
=================================  ===========================  ================  ==========

Core reset at a head's boundary
-------------------------------

The top's testbench sees only the top's ports, so the boundary between a head
and the top is checked by a testbench of its own, ``tests/head_reset``, which
``scripts/head_reset_sim.sh`` runs in Icarus on the head's RTL or on a head
netlist (``HEAD_NETLIST``). It drives ``mha_head`` alone, plays the host on the
link and the top on the boundary, and follows the boundary protocol of the
interface specification. Decoder 0 is set up as in that document's example.

In each case the host queues 12 requests, every third one a write, and the top
grants in two of every three cycles, so requests are still offered and unsent
when ``core_rst_n`` falls shortly after a ``core_clk`` edge k at which
``dn_grant`` is high. From edge k + 1 the bench reads the boundary at every
falling edge of ``core_clk``. ``up_req_push``, ``up_req_valid``,
``up_wdata_valid``, ``up_birsp_valid``, ``up_bicf_valid``, ``up_s2m_credit``
and ``up_reg_ack`` must stay 0 until ``up_in_reset`` has risen and fallen again
and 128 more cycles have passed, the length of the top's tracker sweep. Every
link ready and valid must be low from the fifth rising edge of ``head_clk``
after the fall until the link is enabled again. Four reads sent after the
reset must then complete with their own tags, and no request from before the
reset may reach the top.

=======================  ==============================  ===================================
case                     reset                           at edge k
=======================  ==============================  ===================================
pulse_60ps_after_edge    60 ps, 0.40 ns after edge k     grant
pulse_60ps_before_edge   60 ps, 1.14 ns after edge k     grant
pulse_60ps_busy          60 ps, 0.40 ns after edge k     grant, accept and an S2M message
pulse_3_cycles           3.75 ns, 0.50 ns after edge k   grant, accept and an S2M message
reset_50_cycles          62.5 ns, 0.50 ns after edge k   grant
=======================  ==============================  ===================================

On the head RTL of commit ae7f052 the credit queue took the core reset one
edge late, through the registered reset of the head's core side, and every case
fails at edge k + 1 with ``up_req_valid`` and ``up_req_push`` high. The first
message is::

   HEAD_RESET FAIL at 83.750 ns (pulse_60ps_after_edge): up_req_push is 1 in cycle 1 of the core reset

On the RTL of f619c75 all five cases pass, and so does the head netlist
synthesized from it. ``make ci`` runs the check on the RTL, and ``make
signoff-head`` on the head's final netlist.
