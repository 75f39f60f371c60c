====================================
Peshawar-MHA interface specification
====================================

Peshawar-MHA has four CXL.mem host links (heads), each in its own
``head_clk_N``, two memory-controller (MC) ports in ``core_clk`` and a register
port in ``cfg_clk``. This document gives every port of ``mha_top`` and of the
hardened ``mha_head``, the protocols on them, the register map, and what a
testbench sees wherever two requests meet on one line or one resource. The
design behind it is described in the Peshawar-MHA specification.

A link channel transfers on a rising clock edge at which ``valid`` and
``ready`` are both high. A sender keeps ``valid`` and the payload steady until
the transfer, and ``ready`` may depend on ``valid``. A host line address is
HPA[51:6] (46 bits) and a device line address is DPA[39:6] (34 bits). A 64 B
line moves as two 256-bit beats, beat 0 holding bytes 0 to 31 and beat 1
bytes 32 to 63, and in a 512-bit MC word bits [255:0] hold beat 0.

Top-level ports
===============

Head links
----------

Each head N (0 to 3) has the ports below, all in ``head_clk_N``.

========================  ===  =====  =====================================================================
port                      dir  width  meaning
========================  ===  =====  =====================================================================
hN_m2s_req_valid          in   1      request header (MemRd or MemWr)
hN_m2s_req_ready          out  1
hN_m2s_req_write          in   1      1 for MemWr, 0 for MemRd
hN_m2s_req_addr           in   46     host line address HPA[51:6]
hN_m2s_req_tag            in   16     host tag, echoed in the completion
hN_m2s_rwd_valid          in   1      write data beat
hN_m2s_rwd_ready          out  1
hN_m2s_rwd_data           in   256    beat 0, then beat 1 of each MemWr
hN_m2s_birsp_valid        in   1      snoop response (BIRspI)
hN_m2s_birsp_ready        out  1
hN_m2s_birsp_bitag        in   8      BITag of the snoop answered
hN_m2s_bicf_valid         in   1      BIConflict, on its own channel
hN_m2s_bicf_ready         out  1
hN_m2s_bicf_tag           in   16     tag returned in BIConflictAck
hN_s2m_ndr_valid          out  1      no-data response
hN_s2m_ndr_ready          in   1
hN_s2m_ndr_opcode         out  2      0 Cmp (write done), 1 Err, 2 BIConflictAck, 3 never sent
hN_s2m_ndr_tag            out  16
hN_s2m_drs_valid          out  1      read data beat
hN_s2m_drs_ready          in   1
hN_s2m_drs_tag            out  16
hN_s2m_drs_data           out  256
hN_s2m_drs_last           out  1      high on beat 1
hN_s2m_bisnp_valid        out  1      back-invalidate snoop (BISnpInv)
hN_s2m_bisnp_ready        in   1
hN_s2m_bisnp_bitag        out  8      tag to return in BIRsp
hN_s2m_bisnp_addr         out  46     host line address HPA[51:6] of the snooped line
========================  ===  =====  =====================================================================

Memory controllers
------------------

MC M (0 or 1) has the ports below, all in ``core_clk``. Both directions are
credited and neither has a ready.

========================  ===  =====  =====================================================================
port                      dir  width  meaning
========================  ===  =====  =====================================================================
mcM_req_valid             out  1      one request in this cycle
mcM_req_write             out  1      1 for a write
mcM_req_id                out  7      transaction ID
mcM_req_addr              out  34     device line address DPA[39:6]
mcM_req_data              out  512    write data, 0 for a read
mcM_req_credit            in   1      each cycle high returns one request credit
mcM_rsp_valid             in   1      one response in this cycle
mcM_rsp_write             in   1      1 for write done, 0 for read data
mcM_rsp_id                in   7      ID of the request answered
mcM_rsp_data              in   512    read data
mcM_rsp_credit            out  1      each cycle high gives the MC one response credit
========================  ===  =====  =====================================================================

Register port
-------------

==========  ===  =====  ===============================================================================
port        dir  width  meaning
==========  ===  =====  ===============================================================================
reg_req     in   1      access request, four-phase
reg_write   in   1      1 for a write
reg_addr    in   16     byte address
reg_wdata   in   32     write data
reg_ack     out  1      access done
reg_rdata   out  32     read data, valid while ``reg_ack`` is high
==========  ===  =====  ===============================================================================

Clocks, resets and scan
-----------------------

===============  ===  =====  ==================================================================================
port             dir  width  meaning
===============  ===  =====  ==================================================================================
core_clk         in   1      800 MHz core clock
core_rst_n       in   1      core reset, active low
head_clk_N       in   1      500 MHz clock of head N's link (N = 0 to 3)
head_rst_n_N     in   1      head N's link reset, active low
cfg_clk          in   1      100 MHz register port clock
cfg_rst_n        in   1      register port reset, active low
scan_en          in   1      scan shift enable, also opens every clock gate
test_mode        in   1      test mode, passes each port reset straight to its domain
scan_in          in   23     scan chain inputs
scan_out         out  23     scan chain outputs
===============  ===  =====  ==================================================================================

Chains are stitched after placement, so in RTL ``scan_out`` is driven 0 and
``scan_in`` drives nothing. No chain crosses a clock domain.

==============================  ==============================
scan_in and scan_out bits       chain
==============================  ==============================
4N and 4N + 1 (N = 0 to 3)      head N, ``core_clk``
4N + 2 and 4N + 3               head N, ``head_clk``
16 to 21                        top, ``core_clk``
22                              top, ``cfg_clk``
==============================  ==============================

Port budgets
------------

Budgets count from the mean clock arrival at the registers behind the ports,
with a minimum of 0. For the link ports (``hN_m2s_*`` and ``hN_s2m_*``) these
registers are the heads' link registers, which are the falling-edge capture
flops and the link output flops inside ``mha_head``, and the budgets count from
them at the top as at the head. Every input is driven by a
``BUFx2_ASAP7_75t_R``.

===========================  ===========================  ==============  ===================  =========
ports                        edge                         clock           input / output max   load
===========================  ===========================  ==============  ===================  =========
hN_m2s_*, hN_s2m_*           south, below head N          head_clk_N      800 / 800 ps         4 fF
mcM_*                        north, MC0 west half,        core_clk        625 / 625 ps         10 fF
                             MC1 east half
reg_*                        west                         cfg_clk         5.5 / 5.5 ns         4 fF
scan_*, test_mode            west                         test_clk        2 / 2 ns (shift)     4 fF
===========================  ===========================  ==============  ===================  =========

In shift every port has 2 ns each way against ``test_clk``, counted from its
mean arrival at the top's own registers. The outputs ``hN_m2s_*`` and
``hN_s2m_*`` have no minimum in shift and may change before that arrival, so
their receivers must shift too (integration notes, Scan shift).

Link protocol
=============

Requests and write data
-----------------------

A MemRd is one header on ``req``. A MemWr is one header on ``req`` and exactly
two beats on ``rwd``, beat 0 first. The beats of successive MemWr headers come
in the order of the headers, and a write's beats may arrive before or after its
header. The ``rwd`` channel never waits for ``req``, and the host must not hold a
write's beats back until a later header has been taken.

The tags of a head's outstanding requests must be distinct. The device only
echoes a tag in the request's completion, and completions of different tags
come in any order.

A head accepts requests until its FIFOs and its credit queue are full. It is
not ready at all while its link is not enabled (see CONTROL under Top
registers, and Resets).

Decode and permission
---------------------

Each head decodes a request's HPA with its own four decoders and checks its
own permission bitmap. A decoder d is enabled when DEC_SIZE_d is not 0. The
lowest-numbered enabled decoder with DEC_BASE_d <= HPA[51:28] <
DEC_BASE_d + DEC_SIZE_d hits, and then:

* DPA[39:28] = HPA[51:28] - DEC_BASE_d + DEC_DPA_d, and the request fails if
  this is 4096 or more,
* DPA[27:6] = HPA[27:6],
* the request fails unless bit b of PERMIT_w is set, where the region
  DPA[39:32] = 32w + b.

A request that no decoder hits also fails. A failing read completes with NDR Err
and no data. A failing write has its two beats discarded and completes with NDR
Err, after the beats of every older write of the head have been taken. Every Err
adds one to the head's ERRORS register.

As an example, let head 0 have DEC_BASE_0 = 0x10, DEC_SIZE_0 = 4,
DEC_DPA_0 = 0x20 and PERMIT_0 = 0x4. A MemRd of HPA 0x1_2345_6780
(``h0_m2s_req_addr`` = 0x48D159E) hits decoder 0 and maps to DPA
0x2_2345_6780, device line 0x88D159E. Its region is 2, which PERMIT_0 bit 2
allows. The MC of a line is bit 0 of its set index (the specification, section
Set index). This line's set is 0x45, so the read goes to MC1.

Completions
-----------

A write completes with NDR Cmp once the MC has written the line and every
snoop the write caused has been answered. A read completes with two DRS beats
with its tag, beat 0 then beat 1 (``last`` high), one right after the other on
``drs`` with nothing between them. There is no NDR for a good read.

The S2M messages of a head leave in the order in which the device committed
them. NDR and DRS keep that order among themselves, so a stall on ``ndr`` or
``drs`` holds every later NDR and DRS of the head. A BISnp leaves only after
every NDR and DRS beat committed before it has been transferred, in an earlier
cycle. NDR and DRS committed after a BISnp may pass it while it waits on
``bisnp_ready``.

Snoops
------

The device sends BISnp to a head for a line that the head may cache, when
another head writes that line or when the line's sharer entry is evicted. The
host must answer every BISnp with exactly one BIRsp carrying its BITag, also
for a line it does not hold. The BITag is chosen by the device. Among the
snoops outstanding to one head the BITags are distinct, and a BITag is used
again only after its BIRsp has arrived. No more than 8 snoops are outstanding
to one head.

``bisnp_addr`` is the snooped line in the head's own address map. The head
takes the lowest-numbered enabled decoder with DEC_DPA_d <= DPA[39:28] <
DEC_DPA_d + DEC_SIZE_d, and sets HPA[51:28] = DPA[39:28] - DEC_DPA_d +
DEC_BASE_d and HPA[27:6] = DPA[27:6]. If no decoder holds the line, the address
is the device line zero-extended to 46 bits. Two decoders of one head that map
onto the same DPA give only the first window's address, so they must not be
set up that way.

A decoder is changed only while its head holds no line that it maps. A BISnp
sent while a decoder changes carries an unspecified address, because the head
finds the window as the snoop enters its landing buffer and adds the window's
base as the snoop leaves. Its BITag is not affected.

BIConflict
----------

A host that receives a BISnp for a line it has a request outstanding for may
send BIConflict on ``bicf`` and hold its BIRsp until the answer. The device
answers each BIConflict with NDR BIConflictAck carrying the BIConflict's tag,
committed when the BIConflict reaches the core. BIConflict is never held behind
requests. A host sends at most one BIConflict for each BISnp it holds, so no
more than 8 are unanswered at a time.

After a BIConflict the host answers the snoop once the BIConflictAck has
arrived, and it drops the line in either case, also when the completion of its
own request comes after the BIConflictAck. A write's Cmp can reach the host
after a snoop for the same line sent on behalf of a later write by another
head (see Where requests meet), and this rule keeps the host's copy coherent
then. While it holds snoops or BIRsp, the host must keep taking NDR and DRS,
because the BIConflictAck comes on ``ndr``.

Memory-controller protocol
==========================

The top sends a request only while it holds a request credit, and uses one
credit for each. After a core reset it holds none. The top counts
``mcM_req_credit`` from the third rising edge of ``core_clk`` after
``core_rst_n`` rises, and a pulse at an earlier edge is lost. The MC hands out
its initial credits by raising ``mcM_req_credit`` for one cycle per credit, and
returns one credit the same way for each request it has taken. The top holds at
most 16.

The MC sends a response only while it holds a response credit. After a core
reset the top gives 8 credits, then one for each response it has taken. Every
request gets exactly one response with its ID, and responses may come in any
order. A write's response carries ``mcM_rsp_write`` = 1 and no data.

The IDs of requests outstanding at the two MCs are distinct, so the MC can
return an ID unchanged without checking it. Every ID sent to MC M has
``ID[0]`` = M. The top never has two requests for
one line outstanding at the MCs, so a read returns the data of the last write to
that line that the MC has answered. Both MCs are reset with ``core_rst_n``, and their
credit counts restart with it. A request (``mcM_req_valid``) or response credit
(``mcM_rsp_credit``) on an MC port at the first rising edge of ``core_clk``
after ``core_rst_n`` falls was sent before the reset, and the MC, in reset
itself, drops it.

Register protocol
=================

An access is a four-phase handshake in ``cfg_clk``. The controller raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds
them until ``reg_ack`` rises. It then drops ``reg_req``, and ``reg_ack`` falls
after that. A new access starts only after ``reg_ack`` has fallen. For a read
``reg_rdata`` is valid while ``reg_ack`` is high. The latency is not fixed.

``reg_addr`` is a byte address with ``reg_addr[1:0]`` = 0, and other values give
an unspecified result. Bits [15:12] select the block: 0 for the top and N + 1
for head N. In a head block ``reg_addr[11:10]`` must be 0 and the offset is
``reg_addr[9:0]``. An unmapped address reads 0 and ignores a write, and a write
to a read-only register is ignored. Unused register bits read 0.

Top registers
-------------

=======  ========  ======  ==========  ================================================================
offset   name      access  reset       meaning
=======  ========  ======  ==========  ================================================================
0x000    ID        RO      0x4D484131  design identifier
0x004    CONTROL   RW      0           [3:0] link enable of head N (bit N), see below
0x008    STATUS    RO                  [3:0] head N in reset, [4] core ready (tracker sweep done),
                                       [11:8] head N has transactions in flight. A request counts
                                       from each grant until its completion is committed or it is
                                       refused, and a request dropped by a head reset until the
                                       device has finished with it. Requests that wait in the
                                       head's credit queue for a grant do not count.
0x00C    FREE_IDS  RO      128         sum of the two bank counters of free IDs (0 to 128),
                                       128 only when no grant or transaction is in flight
=======  ========  ======  ==========  ================================================================

A CONTROL bit opens the M2S channels of its head's link. While bit N is
clear, every M2S ready of head N is low, so the host's requests (``req``),
write data (``rwd``), snoop responses (BIRsp) and BIConflicts wait at the
link. The top grants head N no slot, so its requests in the credit queue wait
as well, while requests granted before go on as usual. The S2M channels are
not stopped. The top still commits completions (NDR, DRS) and snoops (BISnp)
to head N, and the host must keep taking them. Note that while a bit is clear
its host's snoop responses wait, so writes of other heads that snoop that host
wait too.

When bit N is set, the top raises its enable for head N in the next core
cycle. After a head reset it waits until no transaction of N is in flight
(STATUS bit 8 + N is 0), but a bit that is cleared and set again outside a head
reset waits for nothing. The enable passes a ``core_clk`` register in the head
and a two-flop synchronizer into ``head_clk_N``, and the M2S readys follow at
the third or fourth rising edge of ``head_clk_N`` after that register. A
cleared bit reaches the readys the same way, and transfers until then are
taken as usual.

Head registers
--------------

Head N's block starts at ``0x1000 * (N + 1)``, so head 2's ERRORS is at 0x3200.

================  ===========  ======  =====  ===========================================================
offset            name         access  reset  meaning
================  ===========  ======  =====  ===========================================================
0x000 + 16d       DEC_BASE_d   RW      0      [23:0] HPA[51:28] of window d's base (d = 0 to 3)
0x004 + 16d       DEC_SIZE_d   RW      0      [23:0] window size in 256 MiB units, 0 turns decoder d off
0x008 + 16d       DEC_DPA_d    RW      0      [11:0] DPA[39:28] of window d's base
0x100 + 4w        PERMIT_w     RW      0      bit b: region 32w + b may be used (w = 0 to 7), a region
                                              being DPA[39:32] (4 GiB)
0x200             ERRORS       RO      0      [15:0] count of Err completions of the head, wraps.
                                              An Err of a request lost in a head reset may or may
                                              not be counted.
================  ===========  ======  =====  ===========================================================

The head registers are ``core_clk`` flops reset only by the core reset, so they
can be read and written during a reset of their head.

Where requests meet
===================

Each line behaves as one sequentially consistent memory location, in the order
in which the device commits its requests. A read returns the data of the last
write committed before it. The table gives the outcome, or says that the order
is free, for every case in which requests meet on one line or one resource. A
testbench that finds an order free must accept every order listed and check
that the data agree with one of them.

======================================  =========================================================================
case                                    outcome
======================================  =========================================================================
two requests for one line from          One is committed after the other has completed. The order is that of
different heads                         arrival at the core and is free for the host.
two requests for one line from one      In link order. The second is committed only after the first's
head                                    completion is committed, so completions follow link order too.
requests for different lines            Independent. Completions of different tags of one head come in any order.
read of a line that other heads hold    No snoop. The reader becomes a holder too.
write of a line that other heads hold   Each other holder gets one BISnp before the write completes.
                                        Afterwards the writer is the only holder if it held the line, and nobody
                                        holds it otherwise.
write of a line that only the writer    No snoop.
holds, or nobody holds
read that evicts a sharer entry         Each holder of the victim line gets a BISnp. The read does not wait for
                                        the answers. A BISnp to head N only names a line that N has read since
                                        the last core reset.
read data and a snoop for one line to   The data leave first, because the snoop is committed after the read
one head                                has completed.
BISnp for a line with a request of the  The host may send BIConflict. The BIConflictAck follows every S2M
same host still outstanding             message committed before the BIConflict reached the core.
failing request                         Err in any order against other completions. A failing write completes
                                        after the beats of every older write of its head have been taken.
register write and requests             Requests whose header is taken after ``reg_ack`` rises use the new
                                        decoder and PERMIT values, those that complete before ``reg_req``
                                        rises the old ones, and any other may use either. A CONTROL write
                                        acts as given under Top registers.
requests from several heads for IDs,    No request fails for lack of an ID, a hazard way or a snoop slot. It
hazard ways or snoop slots              waits and is replayed, and the order among heads is free. An evicting
                                        read always finds a victim. A hazard set (bits [5:0] of the set index)
                                        has four ways, so no more than four lines of one hazard set are at the
                                        MCs at a time.
Cmp of a head's write and a BISnp to    Either order. The snoop may reach the host before the Cmp, and the host
that head from a later write of the     then sends BIConflict and drops the line.
same line by another head
BIRsp from several heads for one write  Any order.
BIRsp and BIConflict of one head        Independent channels, any order.
MC responses                            Any order of IDs.
======================================  =========================================================================

Resets
======

Each reset may be asserted at any time, in any traffic, and a pulse of any
width resets its domain, also one that falls and rises between two edges of its
clock. While the logic behind a port is in reset, the port accepts and offers
nothing (``ready`` and ``valid`` low).

=================  =====================================  ============================================================
reset              what is lost                           after release
=================  =====================================  ============================================================
head_rst_n_N       Head N's requests that have not        Head N's link stays not ready until no transaction of N
                   completed. No S2M message of them is   is in flight (STATUS bit 8 + N is 0) and CONTROL bit N
                   sent after the reset. A write of N in  is set (see Top registers). The bit keeps its value
                   flight is either performed or          through the head reset, so the head comes back by
                   dropped, always as a whole line.       itself. Other heads run on throughout. N may then
                                                          receive BISnp for lines it read before the reset and
                                                          must answer them. N must send no BIRsp for a snoop
                                                          received before the reset.
core_rst_n         Every transaction in flight, and the   The top sweeps its sharer tracker (128 cycles) and sets
                   registers' values (reset values        STATUS bit 4. CONTROL is 0, so every link stays not ready
                   below). A write in flight may or may   until the management controller sets the enables, which
                   not have been performed at its MC.     it does only after each host has discarded its cached
                                                          lines of the device and both MCs have drained or been
                                                          reset. The top gives each MC 8 response credits and
                                                          expects its request credits anew.
cfg_rst_n          An access in progress, whose write     Register values are kept. The next access runs normally.
                   may or may not have taken effect.
=================  =====================================  ============================================================

After ``head_rst_n_N`` falls, head N's M2S readys drop at once and its S2M
valids are low from the first rising edge of ``head_clk_N``. A host that sees
an S2M valid at that first edge is itself in reset and must drop the message. After
``core_rst_n`` falls, the reset reaches each link side through a two-flop
synchronizer, so every link port is quiet after at most four rising edges of
its ``head_clk_N``. A transfer in those first edges is lost with the rest of
the traffic. After ``cfg_rst_n`` falls, ``reg_ack`` is low from the first
rising edge of ``cfg_clk``.

During a core reset the register port holds a new access until the reset
ends, and then completes it. During a head reset the links of the other heads,
the MC ports and the register port run normally.

Head partition ports
====================

``mha_head`` has one parameter, ``CREDIT_DEPTH`` (12, legal 12 to 24). Its link
ports are those of the top's head table without the ``hN_`` prefix
(``m2s_req_valid`` to ``s2m_bisnp_addr``), in ``head_clk``. It also has
``core_clk``, ``core_rst_n``, ``head_clk``, ``head_rst_n``, ``scan_en``,
``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]`` (bits 0 and 1 on
``core_clk``, 2 and 3 on ``head_clk``), and the core-side boundary below. The
budgets of the head's ports are given in the specification, section Link
budgets. Every link input is sampled on the falling edge of ``head_clk``.

Core-side boundary
------------------

Every boundary port is in ``core_clk``, and on both levels every output comes
straight from a flop and every input goes straight into a flop, so no
combinational path crosses.

===================  ===  =====  ==========================================================================
port (head to top)   dir  width  meaning
===================  ===  =====  ==========================================================================
up_req_push          out  1      a request was offered (the top counts the head's offered requests)
up_req_valid         out  1      a request sent for a grant
up_req_epoch         out  1      the head's replay epoch when the request was sent
up_req_write         out  1      1 for a write
up_req_line          out  34     device line address DPA[39:6]
up_req_tag           out  16     host tag
up_wdata_valid       out  1      one write beat
up_wdata             out  256
up_birsp_valid       out  1      snoop response
up_birsp_bitag       out  8
up_bicf_valid        out  1      BIConflict
up_bicf_tag          out  16
up_s2m_credit        out  1      one landing-buffer entry freed
up_reg_ack           out  1      register access done
up_reg_rdata         out  32     read data, valid with ``up_reg_ack``
up_in_reset          out  1      the head's link side or its FIFOs are in reset (synchronized)
===================  ===  =====  ==========================================================================

===================  ===  =====  ==========================================================================
port (top to head)   dir  width  meaning
===================  ===  =====  ==========================================================================
dn_grant             in   1      one slot, send the oldest unsent request
dn_accept            in   1      the oldest unaccepted request is accepted
dn_refuse            in   1      the oldest unaccepted request is refused
dn_s2m_valid         in   1      one S2M message for the landing buffer
dn_s2m_kind          in   2      0 NDR, 1 DRS beat, 2 BISnp, 3 never sent
dn_s2m_opcode        in   2      NDR opcode
dn_s2m_tag           in   16     NDR or DRS tag
dn_s2m_last          in   1      DRS beat 1
dn_s2m_data          in   256    DRS data, or for a BISnp the line in [33:0] and the BITag in [41:34]
dn_reg_valid         in   1      register access to this head's block
dn_reg_write         in   1      1 for a write
dn_reg_addr          in   10     byte offset in the head's block
dn_reg_wdata         in   32     write data
dn_link_enable       in   1      the head's link ports may become ready
===================  ===  =====  ==========================================================================

Boundary protocol
-----------------

Cycles below are counted at the head's ports.

1. The head offers its requests in credit-queue order with one ``up_req_push``
   each. It offers a request once it has passed decode and permission, and a
   write only once both its beats are in the core side of the rwd FIFO.
2. The top raises ``dn_grant`` for one cycle per slot, and only while its count
   of the head's offered and unsent requests is above zero.
3. Exactly two cycles after ``dn_grant``, the head drives its oldest unsent
   request on ``up_req_valid`` with its current epoch.
4. ``dn_accept`` and ``dn_refuse`` each refer to the oldest unaccepted request.
   At most one of them is high in a cycle.
5. On ``dn_refuse`` the head drops every sent and unaccepted request, rewinds
   to the oldest unaccepted one and flips its epoch. A grant that arrives in
   the same cycle as ``dn_refuse``, or earlier, is answered with the old epoch,
   and the top drops requests with a stale epoch.
6. After ``dn_accept`` of a write, the head sends the write's two beats on
   ``up_wdata``, beat 0 first. Beats go in the order of the accepted writes, at
   most one per cycle, and beat 0 never earlier than two cycles after the
   ``dn_accept``. Gaps are allowed, for instance while the beats of a failed
   write are discarded. The top takes every beat. It raises ``dn_accept`` for
   a write only when it has room for the write's line, so a head has at most
   two accepted writes whose lines are not yet in the write buffer, and two
   only while it holds the top's one spare line.
7. ``up_birsp_valid`` and ``up_bicf_valid`` may be high in every cycle, and the
   top takes every one.
8. The top holds 4 landing-buffer credits for the head and uses one for each
   ``dn_s2m_valid``. The head returns one with each ``up_s2m_credit``, for an
   entry that is already free, and the top may use it in the next cycle. The
   two beats of a read are sent back to back.
9. ``dn_reg_valid`` is high for one cycle per access, and one access is
   outstanding at a time. The head answers each with one ``up_reg_ack`` pulse.
10. From the cycle in which its core side sees the head reset until
    ``up_in_reset`` falls, the head sends no ``up_req_push``, ``up_req_valid``,
    ``up_wdata_valid``, ``up_birsp_valid``, ``up_bicf_valid`` or
    ``up_s2m_credit``, and ignores ``dn_grant``, ``dn_accept``, ``dn_refuse``
    and ``dn_s2m_valid``. The register bus keeps working. The top, on seeing
    ``up_in_reset``, restores the head's 4 credits and sends no
    ``dn_s2m_valid`` until it falls.
11. After a core reset nothing crosses the boundary until the top's tracker
    sweep is done, so the two levels' reset synchronizers may release a cycle
    apart.
