# Peshawar-MHA

Peshawar-MHA is the four-head port arbiter of a CXL pooled-memory expander. It sits between four host links (CXL.mem, 256-bit beats at 500 MHz each) and two DDR5 memory controllers (512-bit lines), keeps the pooled memory coherent for the four hosts with a hazard table and a sharer tracker that back-invalidates other holders on a write, and accepts one request and moves one 64 B line per 800 MHz core cycle. It is built in ASAP7 as one top level, `mha_top`, with four copies of one hardened head partition, `mha_head`, and 14 SRAM macros, with OpenROAD-flow-scripts and our own Tcl hooks.

![mha_head after placement, coloured by unit](runs/mha_head_placed.png)

The picture is the head partition after detailed placement (run `base` of `mha_head`), coloured by unit: the write-data FIFO fills the west half, the S2M FIFO the east half, and the credit queue, registers and landing buffer sit along the north edge toward the top.

## Status

**Not signed off.** RTL freeze is not declared. The design is at the trial-netlist stage: full RTL, testbench and protocol models, constraints for both modes, both levels placed at 800 MHz and the head's clock tree and global route done. Detailed routing, GDS and the whole sign-off run of either level are not done yet. Open items are listed below and in `signoff/pending`.

The table holds the specification's targets against what has been measured. Each figure names its run and the commit whose files made it; "not run" means no run has measured it yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk, head, after placement | 1.25 ns at SS, 0.63 V, 100 C | WNS +137.5 ps, TNS 0 (ideal clocks) | `mha_head` base, 51e0203 |
| head_clk, head, after placement | 2.0 ns | WNS +309 ps, TNS 0 | `mha_head` base, 51e0203 |
| core_clk, top's own paths, after placement | within about 5% (-62 ps) | **WNS -102.7 ps**, TNS -41.4 ns | `mha_top` base, 1b1066c |
| paths through a head at the top | | not judged: the head views have no clock tree yet | |
| throughput | at least 980 lines per 1,000 cycles | 1000 | `test=workload`, 372a86f |
| request input to hazard decision | at most 5 core cycles | 3, asserted in every run | RTL assertion, 372a86f |
| buffer free to credit at the partition port | at most 4 core cycles | 2, asserted in every run | RTL assertion, 372a86f |
| cells, head (synthesized) | 25,000 planned | 39,530 (`CREDIT_DEPTH` 12) | `mha_head` base, f9cce76 |
| cells, top's own (synthesized, sign-off count) | 18,000 planned, at most 54,000 | **59,047** | `mha_top` base, 1b1066c |
| utilization | head 58%, top 52% at the start | head 58%, 66.9% placed; top 52%, 53.3% placed | `mha_head` base, `mha_top` base |
| SLVT cells | at most 35% a level | head 5.8% after the tree | `mha_head` base, 1b1066c |
| clock insertion and skew, head | 250 ps of core_clk and 400 ps of head_clk inside the head; skew 80 ps | core_clk 301 ps, skew 46 ps; head_clk 300 ps, skew 54 ps, both with about 55 ps of the port driver in them (placement estimate, before hold repair) | `mha_head` base, 1b1066c |
| clock insertion and skew, top and across the hierarchy | 595 ps; 80 ps (100 ps across the hierarchy) | not run | |
| hold buffers | under 8% (head), 10% (top) of cell area | head 6.2% after the tree | `mha_head` base, 1b1066c |
| global route, head | no overflow | overflow 0, setup +42 ps, hold -2.9 ps (flow's estimate) | `mha_head` base, 1b1066c |
| static IR drop | 1.0% head, 2.0% top | not run (estimates in the specification) | |
| RTL line and branch coverage | at least 90% | 100%, 100% | sign-off `coverage`, 372a86f |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% | sign-off `mutants`, 372a86f |
| protocol models | under 5 minutes each | 153 s and 46 s, no error | `make model`, a6daf08 |
| placed floorplan and scan targets | pins, layers, macros, chains, M7 reservation | head 15 of 15; top 22 of 22 on the hand-fixed run, 21 of 22 on the clean rerun | `scripts/check_floorplan.tcl`, 1b1066c and 00b90fd |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (`doc/`), with the review's thirteen rows, the six cases of a second review and ten later changes.
- Murphi models of the messages and of the top pipeline, each checked in under five minutes, with seven planted faults each rejected.
- The full RTL at full size, the reference model and the self-checking testbench (eleven runs, 21 s together), with coverage and mutants passing.
- Constraints by mode for both levels, the flow with our own hooks, scan swap and stitching by location, the shift simulation and the four-state reset check.
- Both levels placed at 800 MHz; the head's early sign-off, floorplan check and scan chains pass in CI.

Open (each is in `signoff/pending` or in the review table):
- The top's own timing after placement misses the 5% mark by 41 ps on the MC response to write-buffer path, which needs another pipeline stage.
- The top's synthesized netlist holds 59,047 cells against the sign-off's bound of 54,000.
- A head that only writes reaches about half its link's write rate (review row C4).
- After a core reset a link port can still take a transfer for up to four `head_clk` edges (review row C10).
- Detailed routing, GDS, hand-off views and the whole sign-off run of both levels; flat timing, extracted timing, the top's clock tree and IR drop are therefore not measured. The head has its clock tree and a global route without overflow, and its detailed routing had 15,582 violations after the first pass when this README was written; the top's flow is scripted through global route but has not run past placement.
- The head's core_clk insertion (about 250 ps without the port driver) sits at its 250 ps share; it is measured from the pins only once the head is routed (`scripts/check_head_tree.tcl`, not yet run).
- The top's scan chains are about twice as long as a head's, and the fixed chain map cannot balance them.
- A clean rerun of the top's placement from committed files reaches detailed placement, but its four write-buffer macros stand 0.018 um past the core's top edge, which the floorplan check fails (see the run table).

## Running it

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks (lock, design, bench, mutants) on the RTL, the head partition through global placement with its early sign-off and our floorplan check, and the top's synthesis with its early sign-off. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through the sign-off (`--only lock,design,bench`) |
| `make model` | the two Murphi protocol models (not in CI; needs the Debian package `rumur`) |
| `make head-place`, `make top-place` | one level through detailed placement, a database saved after each stage |
| `bash scripts/reset_x_check.sh` | four-state Icarus reset check of the RTL |
| `bash scripts/shift_sim.sh head` | scan shift simulation through every chain of a stitched netlist |

Required tools, all used where they are installed: the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur. The build folder `build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers (synchronizers, clock gate, FIFOs), `head/`, `top/`, `mem/` SRAM wrappers and our behavioural macro models |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `murphi/` | the message and pipeline models (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | ORFS configurations and our hooks by stage |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI, floorplan check, reset and shift simulations, layout pictures |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
