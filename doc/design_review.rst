==========================
Peshawar-MHA design review
==========================

The architecture plan was reviewed against the requirements before any design
work. The reviewers worked concrete cases through it and report only faults
they could show. The fixes are in the specification and the interface
specification. The last column names the testbench run (by its ``+test=``
plusarg), the Murphi model or the layout and timing run that covers the row.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Head 0 alone sends W1 to line X, which is in flight, and then W2 to line
       Y. W1 waits, W2 is accepted and pulls W1's beats, so Y gets W1's data.
       A second waiting request of the head has no place to wait.
     - serious
     - A refused request and every younger granted request of its head are
       dropped and replayed in order from the credit queue, which keeps each
       request until it is accepted.
     - test=one_head_replay, make model (pipeline)
   * - R2
     - The sharer victim is a line whose read is still at the MC. The snoop
       overtakes the read data, the host answers invalid and then caches the
       line, and a later write snoops nobody.
     - serious
     - A way whose line matches a valid hazard entry or the bypass is never a
       victim. With no eligible way the read is refused.
     - make model (messages), make model (pipeline), test=collide_set
   * - R3
     - A host snooped for a line it is reading sends BIConflict and holds its
       response. Taken as an ordinary request, the BIConflict waits behind the
       write whose snoop it must resolve, and both wait for ever.
     - serious
     - BIConflict bypasses the credit queue and the hazard check and is
       answered with BIConflictAck in the head's committed S2M order.
     - make model (messages), test=biconflict
   * - R4
     - A release that lands between a request's P2 compare and the arming of
       its wait is lost. The set stays free and the head waits for ever.
     - serious
     - The wait condition is a level on the valid flops, or a sticky flag
       armed at P2.
     - make model (pipeline), test=collide_line
   * - R5
     - A sharer victim needs a hazard entry in a set that P1 never read, and
       both inserts may need the single write port of one way macro.
     - serious
     - The hazard set is the low six bits of the sharer set, so victim and
       request share it, and an evicting read needs two free ways, which lie
       in different macros.
     - make model (pipeline), test=collide_set
   * - R6
     - One header-store read port serves completions and write issue, which
       need about 1.5 reads per cycle at full rate. The device then moves at
       most 0.67 lines per cycle.
     - serious
     - Headers are packed into 64 bits and stored twice, one copy and read
       port for each MC.
     - test=workload (lines_per_kcycle at least 980)
   * - R7
     - With request queues per head at the top, the fourth of four contending
       requests waits 3 to 15 cycles before P1, beyond the 5-cycle limit from
       request input to hazard decision.
     - serious
     - The top grants one pipeline slot per cycle ahead of the boundary, so
       every request goes from the top input to P1 in the next cycle.
     - test=workload (assertion of at most 5 cycles)
   * - R8
     - A head reset loses the snoops in flight to that head and the beats of
       its writes still in the link FIFO. The top waits for responses and
       beats that never come.
     - serious
     - On a head's reset the top clears the head's pending-snoop bits, drops
       its unaccepted requests, retires its writes without beats and drops its
       S2M messages before the head's link is enabled again.
     - test=reset_head
   * - R9
     - Each crossing FIFO is reset from one side. After a core reset alone the
       link side still sees 7 stale entries and replays them, and a late
       ``ready`` takes beats during the reset.
     - serious
     - Both sides of every crossing are held in reset while either domain is,
       and link ``ready`` and ``valid`` are gated by both resets.
     - test=reset_head, test=reset_core, test=reset_cfg
   * - R10
     - A write that fails decode or permission leaves its two beats in the link
       FIFO, and every later write of the head takes the data of the write
       before it.
     - serious
     - A failing write discards its own beats before its error completion.
     - test=errors
   * - R11
     - The head's link output budget leaves out the top's clock and port
       buffer delay. The head passes alone and the top misses its 800 ps
       output budget by about 500 ps.
     - serious
     - The head's link budgets were first derived from the top's 800 ps plus the
       top's port buffer, the top's part of the clock tree and the head's
       insertion. Both levels now count them from the mean clock arrival at the
       heads' link registers, so the head's are the top's 800 ps plus the port
       buffer, 850 ps each way.
     - top timing run
   * - R12
     - Columns of four hazard regfiles (112 um) or sharer regfiles (134 um) do
       not fit the 101 um strip, nor do columns of two under a centred buffer
       row.
     - serious
     - The buffer banks stand at the west and east ends of the north edge. The
       regfiles first stood in four columns of two at full strip height, pins
       toward the pipeline, which overflowed global routing over the columns.
       They now stand in one row of four mirrored pairs at the north edge.
     - placed top floorplan, global route of the placed top
   * - R13
     - M7 straps two tracks wide cover reserved tracks. Only 0.032 um wires fit
       between them, at about 17 times a wide strap's resistance.
     - minor
     - M7 power is pairs of 0.032 um wires on free tracks, and the top's IR
       share is carried on sized M6 straps.
     - placed top floorplan

Second review
=============

The plan with the first fixes was reviewed again, by reading only.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Head 0 has W1 queued with its beats at the front of the rwd FIFO, then
       W2 fails decode and pops the front two beats, which are W1's. W1 then
       writes W2's data.
     - serious
     - A write-order queue keeps every write header, good or bad, in order.
       A bad write discards its own beats only when it reaches the front,
       after every older write's beats were taken, and completes with Err
       then.
     - test=errors
   * - S2
     - Head 1's write waits for head 0's snoop response, and head 0's
       BIConflict sits behind stalled writes on the request channel. Both heads
       wait for ever.
     - serious
     - BIConflict has its own M2S channel and FIFO into the head, never behind
       requests.
     - test=biconflict, make model (messages)
   * - S3
     - In a single ordered S2M queue a snoop that the host does not take yet
       blocks the BIConflictAck that the host needs before it takes the snoop.
     - serious
     - Snoops leave the ordered stream on the link side into their own queue.
       Later NDR and DRS may pass a waiting snoop, and a snoop never passes one
       committed before it. The top bounds the snoops outstanding to a head
       (see C1), so that queue never blocks the stream.
     - test=biconflict (host snoop buffer held full), make model (messages)
   * - S4
     - A core reset alone forgets the hosts' cached copies and the reads still
       at the MCs. After the 128-cycle sweep a stale MC response arrives with a
       reused ID.
     - serious
     - After a core reset every link stays not ready until CONTROL enables it.
       The management controller sets the enables only after each host has
       discarded its lines of the device and both MCs have drained or been
       reset.
     - test=reset_core
   * - S5
     - A head's reset reaches running core logic through an asynchronously
       cleared synchronizer, so it is not synchronized on assertion.
     - serious
     - A reset that crosses into another domain passes through a plain
       two-flop synchronizer for assertion and release. Only a domain's own
       reset is asserted asynchronously.
     - test=reset_head, test=reset_core, sign-off crossings check
   * - S6
     - The MC ports are said to miss setup and the hold-buffer limit because
       550 ps of insertion comes out of the 625 ps budget and 1,024 inputs
       each need 550 ps of hold delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the port
       registers, so insertion does not come out of them, and the hold need at
       a minimum delay of 0 is the registers' spread around the mean (at most
       30 ps) plus 10 ps.
     - top timing run (MC port setup and hold at both corners)

Later changes
=============

The changes below were made after the second review. They change the
architecture and were reviewed in the same way, from the specification and the
RTL as built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - row
     - failing case
     - severity
     - change
     - covered by
   * - C1
     - Writes to lines that head 0 holds queue more snoops for head 0 than its
       link-side snoop queue (8) takes while its host holds ``bisnp_ready``
       low. A snoop then stops at the front of the ordered S2M stream, and the
       NDR and DRS behind it wait with it, as in S3. With all 16 snoop-table
       slots taken, P3 would have to stall, which the pipeline does not do.
     - serious
     - A write or evicting read that needs snoops is refused when no snoop
       slot is free or a target head's snoop queue at the top is full. Its head
       waits until both are available.
     - test=biconflict, make model (pipeline)
   * - C2
     - A write is offered and accepted before its beats reach the head, and the
       host sends them late. The top holds the head's assembly register, the
       write's ID and its hazard entry for an unbounded time, and the next
       accepted write of the head has nowhere to put its beats.
     - serious
     - A write is offered to the top only when both its beats are in the core
       side of the head, so its beats follow ``dn_accept`` within a few
       cycles. A host that withholds beats blocks only its own head.
     - test=basic, test=reset_head
   * - C3
     - While fewer than 64 IDs are in use, P1 takes the lowest free ID and
       bank 0 gets nearly every line. At 0.5 writes per cycle, each with one
       buffer write and one read, the single-port bank 0 needs one access per
       cycle before any spilled read data, so the MC ports wait for it.
     - serious
     - The bank of an ID is ``ID[0]``, the same as the line's MC (``set[0]``),
       and P1 takes the lowest free ID of the request's bank. There is a free
       map and a counter per bank. A grant holds one ID of each bank until P1
       keeps the one it needs, so a grant needs both counters above zero, and
       FREE_IDS reads their sum. Buffer free to credit stays at 4 cycles.
     - test=workload, RTL assertion on the bank of every committed ID
   * - C4
     - Head 1 has two writes accepted in consecutive cycles. The first's line
       waits in the head's assembly register because its bank is busy with a
       spill and reads. Beat 0 of the second write arrives and overwrites it.
     - serious
     - The ``dn_accept`` of a write waits until the head's previous line has
       been written into the buffer. Later answers and a refusal queue behind
       it in order (up to 7), a head with a queued refusal gets no grant, and a
       head is granted only while its requests in flight plus queued answers
       number fewer than 7. The cost is a single head's write rate: about one
       line every 6 core cycles for a head that only writes, against the 0.31
       lines per core cycle of its link. This is an open weakness. The
       workload's 0.125 writes per cycle per head are not affected.
     - test=workload, test=one_head_replay, RTL assertion on a beat arriving
       while a line waits, test=one_head_rate (the write rate of one head)
   * - C5
     - The top times the link ports from the ``head_clk`` source, while the
       head's registers are clocked about 400 ps later (the top's part and the
       head's insertion). An input that changes at the die pin right after the
       source edge reaches a rising-edge register about 400 ps before its
       clock, so each of the 350 input bits of a head needs about 400 ps of
       hold delay, beyond the hold-buffer limit. Found while deriving the
       head's budgets.
     - serious
     - Every link input of the head is sampled on the falling edge of
       ``head_clk`` before the rising-edge logic. The hold check gets half a
       period, and the input path keeps what the link budgets of the
       specification leave it. Seen from the link, a transfer still happens at
       a rising edge.
     - head timing run at both corners, top timing run with the head's views
   * - C6
     - An MC response arrives while its head's S2M dispatch has no credit.
       The MC port has no ready, and holding responses in flops costs 8
       responses of 520 bits for each MC.
     - minor
     - Read data that the head cannot take is written into the read's own
       buffer line (its bank is the MC's) and retried later, and a write
       completion that finds no room is parked and retried. Each MC port keeps
       a two-entry queue of committed reads. A parked Cmp enters the S2M order
       after its hazard release, so a later write's snoop for the same line can
       reach the host first. The host then sends BIConflict and drops the line,
       which the interface specification requires of it.
     - test=workload, test=biconflict
   * - C7
     - The plan refuses an evicting read when no sharer way is eligible as a
       victim. This refusal can never happen: a hazard set holds at most four
       valid entries, one per way at most, so at most four of the eight
       tracker ways are ineligible.
     - none
     - The refusal is removed and an RTL assertion checks that an eligible way
       exists. Hazard entry bits [38:35] hold whether the line is in the
       tracker and its way, so a busy way is found without a tag compare.
     - test=collide_set, RTL assertion
   * - C8
     - The top takes every BIConflict without backpressure. A host that holds
       8 snoops may send 8 BIConflicts while the head's dispatch is busy with
       read data, and a shallower queue overflows.
     - serious
     - Each head's S2M dispatch has a 4-entry completion queue and an 8-entry
       BIConflictAck queue. Beat 0 of a read line goes out in the cycle it is
       delivered and beat 1 is held, so a line needs one free S2M credit when
       claimed. The read's ID is freed and its hazard entry released when the
       line enters the dispatch register, which fixes its place in the S2M
       order.
     - test=biconflict, RTL assertion on queue overflow
   * - C9
     - Head 0 writes line X, which head 1 holds, and is reset before its beats
       reach the buffer. The write is retired at once: its ID is freed and its
       hazard entry released while the snoop slot still waits for head 1. A new
       snooped write that takes the same ID is reported ready when the old
       slot empties, and a new snoop with the same BITag to head 1 is cleared
       by the answer to the old one.
     - serious
     - A retired write that snooped other heads keeps its ID and hazard entry
       until its snoop slot has no response outstanding (the specification,
       section Head reset alone). The transaction table now retires a dropped
       write only once its snoop slot has reported it ready.
     - test=reset_head with a snooped write and a reset before its beats
   * - C10
     - Host 2 sends a request in the same ``head_clk_2`` cycle in which
       ``core_rst_n`` falls. The core reset reaches head 2's link side only
       through a two-flop synchronizer, so ``m2s_req_ready`` is still high for
       up to two edges and the request is taken into a FIFO whose core side is
       already in reset, and lost. The requirements say that no port accepts a
       transfer while the logic behind it is in reset.
     - minor
     - None yet. Dropping ready at once would let the raw core reset act on
       running ``head_clk`` logic, which second-review row S5 forbids. A core
       reset loses every transaction in flight anyway and the management
       controller restarts the hosts, so the lost request is one of those. The
       window (at most four ``head_clk`` edges) is stated in the interface
       specification. Open.
     - test=reset_core (grace of four edges)

Review of the routed top
========================

The routed top of commit cb21c30 (run record 17) was reviewed against the
requirements, with its sign-off run, our own checks and the layout. Each row
below gives a case that the build showed, the change that follows, and the run
that shows the row closed. A row whose last column says "open" has its change
made but not yet shown on a signed build.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - row
     - failing case
     - severity
     - change
     - covered by
   * - T1
     - The top was built on the head's clock-tree views to fit the chain into
       one session. The sign-off's ``macros`` check finds 12 differences
       between that abstract and the signed one, and the top's tree balanced
       against heads whose insertion was 41 ps later than the signed head's.
     - serious
     - The top is built, placed, clocked and routed on the signed head's
       views, which is the default of every top target. The signed head's
       build and views stay in the build folder, and the top's stages hash the
       views' content, so the top's chain starts from them.
     - whole sign-off of the rebuilt top (``macros``); open
   * - T2
     - The grid's M7 supply pairs stood on the two free tracks between
       reserved ones, so at each M6 crossing their V6 cuts were 32 nm apart,
       against the deck's 45 nm (2,439 markers in the sign-off's windows).
     - serious
     - Single minimum-width M7 stripes every 5.376 um, VDD and VSS half a
       period apart, at most one in each group of free tracks. The grid check
       of the floorplan stage fails on two wires in one group, and the kit's
       DRC deck runs on M6, V6 and M7 of the grid alone before placement.
     - ``scripts/grid_drc.sh``: 0 markers on the new grid, 14,138 V6 and 3,752
       M6 markers on the grid of cb21c30; IR and ``drc`` of the rebuilt top open
   * - T3
     - The routed top's ``core_clk`` registers spread from 546.1 to 635.5 ps,
       195.1 ps across the hierarchy, with SRAM clock pins up to 619.9 ps.
       The routers kept the global-route estimate within 20 ps (run record 18),
       so the spread came from the tree stage: the views' later heads, and the
       long-net split that ran after the balance at global route.
     - serious
     - The tree's design and its window for every ``core_clk`` sink are in the
       specification (section Clock trees). The split runs once the tree is
       built, before the balance, and the heads' pins are aimed at most 295 ps
       after the root. On the rebuilt top the clock nets took detours around
       the congested strip at global route (498.8 to 726.3 ps), so they are now
       routed alone first and keep those routes (488.9 to 550.4 ps on the same
       tree, run record 25).
     - our tree check at global route and on the routed top; open
   * - T4
     - Scan links joined flops of different clock gates (4,786 links on the
       placed top), whose hold the flow repairs with buffers, and the top's
       three ``core_clk`` chains were 1.6 times as long as a head's.
     - minor
     - Chains are stitched by clock gate first and location second, and the
       top has six ``core_clk`` chains and its ``cfg_clk`` chain on
       ``scan_in``/``scan_out`` [22:0] (run record 20).
     - floorplan check and shift simulation of 23 chains on the placed top;
       hold buffers of the routed top open
   * - T5
     - The ECO round's first repairs timed the nets that they made without
       wire (EST-0027), so its own buffers ended 87 pins over the slew limit
       and 9 over capacitance once routed.
     - serious
     - Every net gets a placement estimate under the extraction before the
       repairs, so that a new or changed net is timed with wire, and a second
       round repairs on the sign-off's extraction of the first.
     - ``electrical`` of the rebuilt top; open
   * - T6
     - Our flat timing read each net that crosses a head's edge from one
       side's SPEF only, so its hold figures from the heads into the top were
       no measurement.
     - minor
     - Both levels' SPEF are joined into one, with each boundary net a single
       network, and the annotation item fails while any loaded net lacks
       either side (run record 19).
     - flat timing of cb21c30 in both modes at SS, TT and FF
   * - T7
     - The head passes hold at FF by 0.9 ps alone, and the flat run read a
       miss of 0.2 ps in each head.
     - minor
     - With both sides annotated, each head's worst hold path is the one that
       the head's own sign-off reports (+1.0 ps at FF), a scan link inside the
       head, so the head is not repaired again. Paths from the heads into the
       top read 5.7 ps worse flat than on the heads' views, and the top's ECO
       rounds repair hold to 8 ps.
     - flat timing of cb21c30 (run record 19); the rebuilt top's flat run open
   * - T8
     - Under the one test clock the heads' S2M outputs missed output hold by
       up to 205.9 ps, the register port's synchronizer input by 61.1 ps and
       ``cfg_rst_n`` removal by 17.4 ps.
     - serious
     - A path that no flop captures in shift has a hold exception in the shift
       mode with its reason, proved on the netlist by
       ``scripts/shift_exceptions.tcl``. A path that a flop captures in shift
       is repaired by the top's ECO round in the shift mode.
     - shift timing of the rebuilt top; open
   * - T9
     - A head that only writes gets one accept per line written, 457 write
       beats per 1,000 ``head_clk`` cycles against its link's 1,000.
     - major
     - Each head keeps one line register, and the top adds one spare line that
       it lends to one head at a time. A write's accept goes out only when its
       line has a free place (the head's own register, or else the spare if no
       other head holds it), and a line written in that cycle frees its place
       at once. The new write's beat 0 reaches the place four cycles later at
       the earliest. A returned landing-buffer credit is used in the cycle that
       it arrives, and a retried read line claims its dispatch only when its
       bank is free. A second line slot in every head (58,323 cells in the size
       check) and a staging register with a spare in every head (55,238) were
       over the limit of 54,000. The shared spare gives 52,850.
     - test=one_head_rate (1000 write and 997 read beats per 1,000
       ``head_clk`` cycles), test=workload (1000 lines per 1,000 cycles), the
       write assembly's assertions, ``size`` (52,850 of 54,000)
   * - T10
     - The top's last setup miss (-29.1 ps at SS) and hold miss (-1.0 ps at
       FF) after its ECO round.
     - serious
     - Repaired on the rebuilt top by its two ECO rounds, each miss traced in
       its run record.
     - open
   * - T11
     - ``make signoff`` has not run as one command from an empty build folder.
     - minor
     - To be run on a commit that closes the rows above; until then the README
       gives the parts and their times.
     - open
   * - T12
     - Head 1 writes line X and then reads it while its host takes S2M
       messages only now and then. The top commits the read after the
       write's Cmp and sends the Cmp to the head first, but on the head's link
       side the Cmp waits in the NDR output register with ``ndr_ready`` low
       while the read's first DRS beat is loaded into the DRS output register,
       and the host takes that beat 16 ns before the Cmp (read tag 00b2 at
       8711.75 ns, write tag 00b1 at 8727.75 ns). Each output register was
       loaded whenever it alone was free, so NDR and DRS passed each other in
       both directions, against the interface rule that a stall on either
       channel holds every later NDR and DRS. At the top the case had two
       more forms. A write's completion parked for lack of NDR room released
       its hazard entry early, so the read was committed ahead of the Cmp
       (and a second write to the line could complete first, because parked
       completions are retried in round-robin order of ID), and a read line
       could be granted past a Cmp still in the dispatch's NDR queue. A stress
       run outside the bench (8% failing writes, slow S2M) first showed the
       case.
     - serious
     - The head loads an NDR or DRS from its crossing FIFO only when both
       output registers are empty or being taken, and asserts that the two
       are never offered together. At the top a transaction's hazard entry is
       released with its ID, so a parked Cmp keeps its line, and the dispatch
       grants a read line only while its NDR queue is empty. The head change
       needs a new synthesis, implementation and sign-off of the head. Size
       checks count 36,382 of 75,000 cells in the head (36,275 before) and
       53,388 of 54,000 in the top (53,160 before the dispatch change).
     - test=one_head_replay, whose last phase builds the case in 16 rounds
       and now passes, every other run unchanged (test=workload 1001 lines per
       1,000 cycles, test=one_head_rate 1000 write and 997 read beats), the
       head's link-side assertion, ``size`` of both levels; no run covers the
       dispatch's rule alone, since every run passes without it; the head's
       rebuild and sign-off open
   * - T13
     - The top's ECO round leaves nets over the slew limit that its slew
       repair has found: on ``eco`` of 8db1e1e 283 pins at SS, 66 of their 83
       nets with pins spread over 90 to 144 um in the band between the heads
       and the buffer macros, where the extraction gives a net more resistance
       and capacitance than the repairs' estimate (``net24938``: 6.0 kOhm and
       39 fF against 4.2 kOhm and 23 fF). The repair buffers by the estimate,
       by which the net has no miss, and the worst setup path runs through such
       a net. The second round, which should repair them on the extraction,
       stopped with ORD-2018 after its shift pass.
     - serious
     - Each net over the limit on the extraction gets a repeater halfway
       between its driver and its loads' centre before the slew repair, and
       hold in shift runs in a session of its own, so that the timer is never
       cleared after a repair. A scratch second round on ``eco`` of 8db1e1e ran
       through and left one setup endpoint to repair by its estimates.
     - open: rebuilt with these scripts, the round's detailed route stops with
       DRT-1231 as the router's third pass begins (run record 32)
