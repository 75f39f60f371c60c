=============================================
mha_top: size and throughput of the first RTL
=============================================

The first complete top RTL passed every testbench run but the workload, which
printed ``FIGURE lines_per_kcycle 929`` against the goal of 980 and then tripped
the assertion "write assembly: line overwritten before its bank write". Its first
synthesis in the top flow (run ``base`` of ``mha_top``) gave 93,100 cells of the
top's own logic and 18,533 flops, against the plan's 18,000 and the sign-off's
bound of 54,000 for the synthesized netlist.

Cause
=====

Counted over the 6,000-cycle window of the workload, grants were issued in 98%
of cycles but accepts in 93%: 122 refusals for a full hazard set, followed by
145 dropped answers and 52 pipeline drops. Stage A of both MC ports was busy in
every cycle, so 470 committed reads per MC could not go straight to the MC and
363 write completions were parked. IDs lived longer (about 80 in use), which
filled the hazard sets and caused the refusals. The overwrite came from the
write buffer ignoring a line that had waited too long while the top must take
every beat a head sends.

Fixes
=====

* Each MC port has a two-entry queue of committed reads, and each head's S2M
  dispatch a four-entry queue of write completions.
* The write buffer's bank is the line's MC (bank = ID[0] = set[0]), so each bank
  has one source of spilled read data and a spill always gets its bank.
* A write's accept waits while the head's previous line is still in assembly,
  so no beat can arrive over a waiting line (review row C4; its cost, a single
  head's write rate, is an open weakness).
* Wide registers use clock gates; the spill register, the per-head 512-bit line
  registers and one bank multiplexer per bank were removed.

Result
======

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
lines per 1,000 cycles      929          1000
accepts / grants            93% / 98%    100% / 100%
refusals in the window      122          0
top's own cells (Yosys)     79,751       52,254
flops                       18,529       13,952
==========================  ===========  ===========

The cell counts are Yosys mapped to the ASAP7 RVT slow libraries, heads and
macros excluded, before the flow's buffering. The flow's own synthesis of the
reworked RTL gave 64,219 cells with its buffers (run ``base`` of ``mha_top``).
The sign-off's size check counts the synthesized netlist without buffers and
ties against 54,000; it has not been run on this netlist yet.
