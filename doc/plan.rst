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
back. Ports, protocols and registers are given in the interface specification.

Levels and sizes
================

The device is built in ASAP7 as one top level holding four copies of one
hardened head partition and 14 SRAM macros.

============  ===========================  ==========================  ====================================================
level         instances                    plan estimate               contents
============  ===========================  ==========================  ====================================================
``mha_head``  4 (``u_head0`` to            25,000 cells                link-side ports, async FIFOs, HDM decode, pool
              ``u_head3``), one GDS                                    permission, credit queue, S2M landing buffer,
                                                                       reverse decode for snoops, head registers
``mha_top``   1                            18,000 cells, 14 macros     request pipeline, shared free-ID counter, hazard
                                                                       table, sharer tracker, snoop table, write buffer,
                                                                       header store, MC ports, register port
============  ===========================  ==========================  ====================================================

The head has one parameter, ``CREDIT_DEPTH`` (credit-queue entries), 16 by
default and legal from 12 to 24. The top instantiates the heads without an
override, so the value in ``mha_head`` is the one that is built. At the first
synthesis the cells are counted and the parameter is set, inside its range, to
the value nearest 25,000 cells per head. If the count is still off, the
estimate is corrected. Nothing is padded or cut to reach it.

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
G        -3     slot granted to one head, free-ID counter decremented, ``dn_grant`` register set
input    0      the head's oldest unsent request in the top's input register, stale epochs dropped
P1       1      ID taken from the free list, set index presented to the hazard and sharer read ports
P2       2      read data merged with the P3 and P4 bypass, lines compared, victim chosen
P3       3      accept or refuse, table updates written from the P3 registers
P4       4      updates held one more cycle for the bypass
=======  =====  ======================================================================================

The grant register, the head's input and output registers and the top's input
register put exactly three cycles between G and input, because the boundary is
registered on both sides. The hazard decision falls 3 cycles after the top
input (limit 5). A free ID counted at cycle *t* is in the counter at *t* + 1
and can be in the grant register at *t* + 2, which the head registers at
*t* + 3 (limit 4 for a freed buffer line to reach the head's port as a credit).

The slot goes round robin to a head that has an offered and unsent request, no
wait condition, its link enabled and its side out of reset. Heads that were just
woken from a wait go first. A grant also needs the free-ID counter above zero.
That counter (0 to 128) changes in every cycle by the grant, the IDs returned by
dropped or refused requests and the IDs freed by completions, from all four
heads at once. The free list is a 128-bit map, and P1 takes its lowest free ID.

Set index
---------

The 34-bit line address (DPA[39:6]) is folded into a 7-bit sharer set::

    set[6:0] = line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ {1'b0, line[33:28]}

The hazard set is ``set[5:0]``, the MC is ``set[0]`` and the sharer tag is
``line[33:7]``. Since ``line[6:0]`` can be recovered from the tag and the set,
the tracker stores only the tag and a victim's full line address is still
known. Because the hazard set is the low six bits of the sharer set, a sharer
victim always falls into the requesting line's own hazard set, and one P2
compare covers both lines.

Pipeline hazards
----------------

The hazard and sharer lookups are read, compare and write loops through 1R1W
macros that turn around every cycle. A regfile read in the cycle of a write to
the same word returns the old word. The table lists every case in which the
pipeline could act on stale state, and how it is handled.

==========================================  ================================================================
case                                        handling
==========================================  ================================================================
request at P2, older request at P3 on       the macro data is older than the P3 update, so P2 merges the P3
the same set                                registers (bypass)
request at P2, older request at P4 on       its P1 read met the P3 write in the same cycle and returned the
the same set                                old word, so P3's update is held in P4 and merged too
two requests for one line in P2 and P3/P4   the younger hits the older's bypassed entry and is refused
release between a P2 compare and the        the wait condition is a level on the valid flops, or a sticky flag
P3 refusal                                  armed at P2, so the release wakes the head at once
victim whose line is still in flight        a way whose line matches a valid hazard entry or the bypass is
                                            never a victim, so a snoop never overtakes read data at an MC
evicting read needs two hazard entries      it needs two free ways, which lie in two way macros, so each
                                            macro takes at most one write per cycle
younger requests of a refused head          dropped at any stage up to P3 by the head's epoch, IDs returned
grant, drop and free in one cycle           the free-ID counter sums all of them every cycle
==========================================  ================================================================

Hazard table
------------

The hazard table has 64 sets of 4 ways, one ``fakeregfile_64x64`` per way. An
entry holds the full line address, the head and the write bit. The valid bits,
a 4-bit pending-snoop vector and a 4-bit snoop-to-issue vector for each entry
are flops, so a release never needs a macro write port. An entry is named by
its index ``{way[1:0], set[5:0]}``, which is also the BITag of every snoop sent
on behalf of that entry.

An accepted request takes a free way of its set, and an evicting read takes
two, one for its own line and one for the victim. Releases come from
completions (up to two per cycle, one for each MC path) and from the snoop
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
in their link order.

While refused, the head gets no grant until its wait condition holds. Other
heads go on, so one waiting head costs no throughput.

==============================================  ==============================================================
refusal cause                                   wait condition
==============================================  ==============================================================
line hits a valid hazard entry (any head)       that entry's valid flop is clear (level)
line hits the P3 or P4 bypass                   the entry taken by that request is clear (level)
no free way in the hazard set (two for an       a release in that hazard set (sticky flag armed at P2)
evicting read)
read needs a victim and no way is eligible      a release in that hazard set (sticky flag armed at P2)
snooping request and no snoop-table slot        a free slot and room in every target head's snoop queue
free, or a target head's snoop queue full       (level)
==============================================  ==============================================================

Snoop table and snoop queues
----------------------------

A write that must snoop, and every evicting read, take one of 16 snoop-table
slots (flops) at P3. A slot holds the hazard entry, the write's ID or a victim
flag, and a 4-bit vector of responses still awaited. A BIRsp finds its slot by
its BITag. When the vector of a write's slot empties, the write is reported
ready for its MC write. When a victim's vector empties, the victim's hazard
entry is released. Either way the slot is freed.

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
writes, at most one beat per cycle. The top assembles them into the head's 512-bit
register and writes the line into the buffer bank ``ID[6]`` at index
``ID[5:0]`` in one cycle.

If the write snooped, it waits for every response. When the responses are back
and the line is in the buffer, the top reads the line and sends it to the MC.
The MC's write-done response produces NDR Cmp, which is placed in the head's
committed order. The ID is freed when that Cmp is queued to the head, and the
hazard entry is released at the MC completion.

A write that failed decode or permission is still kept in order with the head's
other writes in the head's write-order queue, which records every write header
with its tag. The beats at the front of the rwd FIFO always belong to the front
entry. A failing front entry pops and discards its two beats and then completes
with NDR Err. A good front entry waits for ``dn_accept``. With W1 good, W2 bad
and W3 good, W1's beats go to the top, W2's are discarded after them, and W3's
go to the top next.

Read path
---------

An accepted read goes to its MC at once. The 512-bit response is split into two
DRS beats (bytes 0 to 31, then 32 to 63), which are queued to the head back to
back. When the second beat is queued, the ID is freed and the read's hazard
entry is released. A snoop for that line to the same head is therefore always
committed after the data.

For an evicting read, say head 3 reads line Y and Y's sharer set is full. Way 2
holds line Z, which head 0 caches, and no hazard entry holds Z, so way 2 is the
victim. The read takes two hazard entries (Y and Z), Y replaces Z in way 2 with
head 3 alone, and a BISnp for Z goes to head 0. Y's entry is released when its
data is queued, and Z's when head 0's BIRsp arrives.

BIConflict
----------

A host that receives a snoop for a line it is reading sends BIConflict and may
hold its response until it is answered. BIConflict therefore has its own channel
and FIFO in the head, bypasses the credit queue and the hazard check, and is
answered with NDR BIConflictAck, which is placed in the head's committed S2M
order when the BIConflict reaches the top.

S2M order
---------

The top places every S2M message of a head in one committed order and hands
it to the head's 4-entry landing buffer through ``dn_s2m``, on 4 credits for
each head. The head merges its own error completions into that stream and sends
it into ``head_clk`` through one async FIFO. At the FIFO's front, NDR and DRS
leave on their channels in order. A BISnp at the front moves into an 8-entry
snoop queue on the link side and leaves on ``bisnp``. Later NDR and DRS may pass
a waiting snoop, but a snoop never leaves before an NDR or DRS committed ahead
of it.

Memories
========

Every macro sits behind a wrapper, and the project writes its own macro models
with the kit's module and pin names. Every regfile has both clocks on
``core_clk``. The SRAM Liberty views are typical-only, so timing carries a 10%
derate and figures that rest on them are estimates.

=================  ======================  =====  ===============  ======================================================
function           macro                   count  wrapper          organization
=================  ======================  =====  ===============  ======================================================
write buffer       ``fakeram7_64x256``     4      mha_ram_64x256   2 banks (ID[6]) of 2 macros side by side, one 512-bit
                   (1RW)                                           line read or written per bank and cycle
header store       ``fakeregfile_128x64``  2      mha_rf_128x64    two copies indexed by ID, one read port for each MC:
                   (1R1W)                                          head 2, tag 16, write 1, line 34, hazard entry 8 bits
hazard table       ``fakeregfile_64x64``   4      mha_rf_64x64     one macro per way, 64 sets, line 34, head 2, write 1
                   (1R1W)
sharer tracker     ``fakeregfile_128x64``  4      mha_rf_128x64    128 sets of 8 ways, two 32-bit ways per word
                   (1R1W)
=================  ======================  =====  ===============  ======================================================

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
period and hold uncertainty 10 ps. In the ``func`` mode these clocks run. In
``shift`` one 100 MHz test clock, ``test_clk``, is defined on every clock port,
``scan_en`` and ``test_mode`` are held at 1, and clock gates (``ICGx1``) are
forced open through their ``SE`` pin. Scan chains never cross a clock domain,
so shift needs no lockup latch. A head has 2 core-side and 2 link-side chains,
and the top adds 3 ``core_clk`` chains and 1 ``cfg_clk`` chain, 20 in all.

Every flop except those of the synchronizers is reset synchronously from its
domain's synchronized reset, so it maps to a scan flop without an asynchronous
reset. The synchronizer flops use the kit's asynchronous-reset flop and stay out
of scan.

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
offers a transfer while the logic behind it is in reset.

Head reset alone
----------------

``head_rst_n_N`` resets head N's link side and both sides of its FIFOs. Head
N's core side sees the reset through its synchronizer and drops what belongs to
the link: the decode pipeline, credit queue, write-order queue and landing
buffer. The head's registers are kept, since they are ``core_clk`` flops
reset only by the core reset. The head reports the reset to the top on
``up_in_reset``. On seeing it, the top:

* clears N's bit in every pending-snoop and snoop-to-issue vector, as if N had
  answered invalid, and returns N's 8 snoop credits,
* drops N's unsent and unaccepted requests, so its count goes to zero and the
  IDs of those already granted return,
* retires N's accepted writes whose beats were not pulled, without an MC write.
  Each such write's Cmp is dropped and its ID freed, and its hazard entry is
  released once its snoop slot has no response outstanding from another head,
* drops N's queued S2M messages and snoops and restores N's 4 landing-buffer
  credits.

Transactions of head N already at an MC complete and their responses are
discarded. ``dn_link_enable`` for N stays low until no transaction of N is in
flight and CONTROL's enable bit for N is set, so no stale completion reaches
the host after its reset.

Core reset
----------

On ``core_rst_n`` every transaction in flight is lost, every crossing FIFO is
reset on both sides and every link port is held not ready. After release the top
clears the hazard valid bits and sweeps the sharer tracker (128 writes of zero)
before any port may become ready. The registers are ``core_clk`` flops and
return to their reset values, so CONTROL's enable bits are 0. The management
controller sets them only after each host has discarded its cached lines of
the device and both MCs have drained or been reset. The MCs' request credits
restart from 0 and their response credits from 8.

Register-port reset
-------------------

``cfg_rst_n`` alone returns the register handshake to idle and drops a pending
access. Register values live in ``core_clk`` and are kept.

Floorplan
=========

The heads stand in a row along the south edge of the top, about 4 um above the
die edge, with 12 um channels between them. Each head's link ports sit on the
die's south edge directly below it, with one row of port buffers in the 4 um
strip. The strip above the heads (about 101 um) holds the core logic.

=============  ==================================  ===========  ======================================
level          die (plan estimate)                 utilization  layers
=============  ==================================  ===========  ======================================
``mha_head``   62 x 124 um, 1:2, link ports        58%          M1 to M6, power pins on M6
               south, core side north
``mha_top``    366 x 229 um, 1.6:1                 52%, macros  M1 to M7, every third M7 track kept free
                                                   and heads
                                                   included
=============  ==================================  ===========  ======================================

MC0's pins take the west half of the north edge and MC1's the east half. Write
buffer bank 0 stands at the west end of the north edge and bank 1 at the east
end, each as a mirrored pair of RAMs whose pin edges face one channel that
holds the bank's read and write registers. The request pipeline takes the
centre of the strip at full height. The eight hazard and sharer regfiles stand
there upright in four columns of two (56 and 67.2 um tall), pins toward the
pipeline, because a column of four (112 or 134.4 um) does not fit the strip.
Each header copy sits beside its MC's request logic, and the register port and
``cfg_clk`` logic sit at the west edge. Macros are flush with a core edge or at
least 14 um from it, so no short row is left without taps. The channels between
heads carry top wiring and hold no cells.

Inside a head the link FIFOs sit along the south edge, the credit queue, decode
and core-side registers along the north edge, and the crossing in the middle.

Power
=====

Each head has M1 and M2 rails and M5 and M6 straps, and the M6 straps are its
power pins. The top has the same lower grid. Its M7 power is pairs of
minimum-width (0.032 um) wires on the two free tracks between reserved ones,
because any wider M7 wire would cover a reserved track. The top's own drop is
therefore carried mainly by its M6 straps, which are sized for it, and the top
reaches each head's M6 pins from its M7 wires with vias only. SRAM power for IR uses
the requirements' estimates (1.6 mW per 64x256, 1.1 mW per 128x64 and 0.8 mW
per 64x64).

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

The top tree balances its own sinks against each head's clock pin plus that
head's internal insertion, as the head's timing view gives it. SRAM clock pins
are taken off the tree builder's macro tree and hung on the register tree. A
scheduled offset (at most 150 ps, inside the insertion limit) is listed with
its paths and hold cost. The hazard and sharer loops are designed to close
without one, because an early macro clock returns as hold at the fast corner.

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

In ``core_clk`` this is 0.5 messages per cycle per head on ``dn_s2m``. The
landing-buffer credit loop (top register, head landing buffer, credit register,
top input, counter) takes about 5 cycles, so 4 credits carry 0.8 messages per
cycle.

The workload run reports ``FIGURE lines_per_kcycle N``, the 64 B lines
completed to the heads (write completions and read-data lines) per 1,000 core
cycles over the measured window, with all four heads saturated and half reads.
The goal is at least 980, which leaves 2% for the waits that the design must
make on colliding lines.

Transaction IDs
---------------

By Little's law, 128 IDs carry one transaction per cycle while the mean ID
lifetime stays under 128 cycles. An ID is held from the grant to the completion
queued to the head. Inside the top a read spends about 8 cycles (3 to the
input, 3 to P3, 1 to the MC, 1 back) and a write about 17 (the same, plus the
beat pull, the buffer write and read, and the Cmp), 13 on average. The MC round
trip can therefore average up to about 115 cycles (144 ns). A snooping write
also holds its ID for the snoop round trip.

Header store
------------

Each MC's header copy is read for its read completions, its write issues and
its write completions, 0.25 each per cycle at full rate, so 0.75 reads per
cycle of one port. A single shared copy would need 1.5.

Write buffer
------------

Every write makes one buffer write and one buffer read, so 0.5 writes per cycle
make one bank access per cycle over two banks. Because P1 takes the lowest free
ID, bank 0 takes nearly all lines while fewer than 64 IDs are in use and then
runs close to one access per cycle.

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
are busy in steady state. The rest of the queue absorbs the host's bursts while
the head waits after a refusal. This is why 12 to 24 entries give the same
throughput. The rwd FIFO (16 beats) holds the data of 8 writes, against about
2 waiting at 0.125 writes per cycle.

Head boundary
-------------

The core-side boundary is registered on both sides, so every path across it
runs from a flop in one level to a flop in the other. Of the 1,250 ps period the
head keeps 40% (500 ps) for its flop and output buffer or its input wire and
setup, and the top's channel gets 60% (750 ps). The head's SDC sets 750 ps input
and output delay on these ports, counted from the mean clock arrival at its
registers. The longest channel, from the pipeline in the centre to the north
edge of an outer head, is about 160 um.

Link budgets
------------

At the top, ``head_clk_N`` reaches no register of the top's own, so the top's
800 ps link budgets count from the clock's source. A head's registers see the
clock after the top's part of the tree (up to 100 ps) and the head's own
insertion (300 ps planned, limit 400 ps), and its outputs pass a top port buffer
(up to 50 ps).

For an output the head's SDC, which counts from the mean arrival at the head's
registers, must set 800 + 50 + 100 + 300 = 1,250 ps outside. This leaves
2,000 - 1,250 - 60 = 690 ps for the head's flop and output path. For an input
the late clock at the head helps setup, and we give it no credit, so the head
sets 800 + 50 = 850 ps and keeps 1,090 ps. For hold the late clock works
against us. Input data can change at the die pin right after the source edge
(minimum 0), which is about 400 ps before the head's registers are clocked, so
the head's SDC sets its minimum input delay to minus the top's part and its own
insertion (about -400 ps), and the hold delay is found inside the head or with a scheduled early clock on the
input registers. If the head's tree comes out longer than 300 ps, these figures
move with it. The top timing run with the heads' timing views judges the result.

The MC ports and the register port are different because their registers are
the top's own. Their budgets count from the mean arrival at those registers,
so insertion does not come out of them. An MC port keeps 1,250 - 625 - 37.5 =
587.5 ps inside the top, and the hold need at a minimum delay of 0 is only the
spread of the port registers around the mean (at most 30 ps) plus 10 ps.

Clock insertion and skew
------------------------

For ``core_clk`` the top's 300 ps to a head pin and the head's 250 ps give
550 ps, 45 ps inside the 595 ps limit. For ``head_clk`` the pin sits on the
south edge below its head, so the top's part is 100 ps, and the head keeps
400 ps for its large FIFO storage, 500 ps in all. The top balances its ``core_clk`` sinks to
80 ps among themselves and to 100 ps against the heads' registers, which it
sees through each head's timing view.

IR drop
-------

The heads' rails hang from the top's grid, so a cell in a head sees the top's
drop at the head's M6 pins plus the head's own. The 3% limit is therefore
shared out as 1.0% inside a head and 2.0% at the top. The top gets the larger
share because it carries the current of four heads and 14 macros over the whole
die on M7 pairs of minimum width, about 17 times the resistance of a wide strap.

M7 reservation
--------------

M7 is vertical with a 64 nm pitch, so the 366 um top has about 5,720 M7 tracks.
One in three (about 1,906) is kept free for the chip's DDR-to-fabric buses,
leaving about 3,812, from which the power pairs are taken. The north edge
carries about 1,078 MC pins per half (556 outputs and 522 inputs per MC), one
every 0.17 um, which M5 (48 nm pitch) and the free M7 tracks hold with room to
spare. A head's south edge carries about 700 link pins on 62 um, one every
0.09 um, which needs both M3 and M5.

Areas
-----

Areas are estimated at 0.36 um² per scan flop and 0.09 um² per other cell, and
are plan estimates until the first synthesis. The three macro types measure
33.25 x 46.8 um (``fakeram7_64x256``), 8.36 x 33.6 um (``fakeregfile_128x64``)
and 8.36 x 28.0 um (``fakeregfile_64x64``), 8,846 um² for all 14.

The plan's head die (62 x 124 um = 7,688 um²) holds 4,459 um² of cells at 58%,
which is 25,000 cells with about 8,200 flops. The top die (366 x 229 um =
83,814 um²) holds 43,583 um² at 52%. Four heads take 30,752 um² and the macros
8,846 um², leaving 3,985 um² for the top's own 18,000 cells, which is about
8,800 flops. The heads' row is 4 x 62 + 3 x 12 = 284 um wide, leaving 41 um on
either side, and the strip above it is 229 - 4 - 124 = 101 um tall.

The storage that this specification keeps in flops is larger than these
shares. A head holds about 12,000 flop bits (the rwd FIFO alone 4,096, the S2M
FIFO and landing buffer 3,324, the boundary registers 698). At 12,000 flops a
head needs 5,490 um² of cells and about 69 x 138 um at 58%. The top holds about
12,000 bits before the MC response holding (8 responses of 520 bits for each
MC). The floorplan starts from the plan's dies, and both are resized from the
first synthesis.
