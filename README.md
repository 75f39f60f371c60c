# Peshawar-MHA

Peshawar-MHA is the four-head port arbiter of a CXL pooled-memory expander. It sits between four host links (CXL.mem, 256-bit beats at 500 MHz each) and two DDR5 memory controllers (512-bit lines), keeps the pooled memory coherent for the four hosts with a hazard table and a sharer tracker that back-invalidates other holders on a write, and accepts one request and moves one 64 B line per 800 MHz core cycle. It is built in ASAP7 as one top level, `mha_top`, with four copies of one hardened head partition, `mha_head`, and 14 SRAM macros, with OpenROAD-flow-scripts and our own Tcl hooks.

![mha_head routed](runs/mha_head_routed.png)

The picture is the routed head partition (run `eco2` of `mha_head`, 77.8 x 153.5 um): the link ports along the south edge, the core-side ports along the north edge toward the top, and the write-data and S2M FIFOs filling most of the area between them (`runs/mha_head_routed_units.png` colours the cells by unit).

## Status

**Not signed off.** RTL freeze is not declared, because the top has not yet been timed with a clock tree or routed, and its runs may still call for RTL changes. The head partition is routed to GDS with two scripted ECO rounds, and its last whole sign-off run (variant `eco2`, commit ab7af6d) passed every check of the head; that run's verdict was FAIL only because the pending list still named the slack and record items, which no longer miss, and both rows are now removed. A rerun to show SIGNOFF PASS on the head has not been made. The top is synthesized at 49,051 cells (under its 54,000 bound); its placement on that RTL, clock tree, routing, GDS and sign-off are open. Open items are listed below and in `signoff/pending`.

The table holds the specification's targets against what has been measured. Each figure names its run and the commit whose files made it; "not run" means no run has measured it yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, head, routed | 1.25 ns at SS, 0.63 V, 100 C | WNS +96.6 ps (sign-off, extracted) | `mha_head` eco2, ab7af6d |
| hold, head, routed | 0 at every corner, both modes | +0.8 ps worst (FF), +8.6 ps shift at SS | `mha_head` eco2, ab7af6d |
| core_clk, top's own paths, after placement | within about 5% (-62 ps) | WNS -102.7 ps on the RTL before commit e765a1e, whose MC response path fell from 18 to 10 logic levels; not yet placed again | `mha_top` base, 1b1066c |
| paths through a head at the top | | not judged: no top clock tree yet | |
| throughput | at least 980 lines per 1,000 cycles | 999 | `test=workload`, e765a1e |
| request input to hazard decision | at most 5 core cycles | 3, asserted in every run | RTL assertion, e765a1e |
| buffer free to credit at the partition port | at most 4 core cycles | 2, asserted in every run | RTL assertion, e765a1e |
| cells, head (synthesized) | 25,000 planned, at most 75,000 | 39,530 (`CREDIT_DEPTH` 12) | sign-off `size`, ab7af6d |
| cells, top's own (synthesized) | 18,000 planned, at most 54,000 | 49,051 (flow's count; the sign-off's `size` not yet run on it) | flow synthesis, e765a1e |
| utilization | head 58%, top 52% at the start | head 58% of the scanned netlist at the start, 68.3% routed; top 52%, 53% placed (old RTL) | `mha_head` eco2, `mha_top` base |
| SLVT cells | at most 35% a level | head 6.0% | `scripts/check_cells.tcl`, `mha_head` eco2 |
| clock insertion and skew, head | 250 ps of core_clk and 400 ps of head_clk inside the head; skew 80 ps | core_clk 222.8 ps, skew 33.8 ps; head_clk 223.8 ps, skew 33.2 ps (from the pins, extracted, before the ECO rounds, which left the trees alone) | `scripts/check_tree.tcl`, `mha_head` base |
| clock insertion and skew, top and across the hierarchy | 595 ps; 80 ps (100 ps across the hierarchy) | not run (no top clock tree) | |
| hold buffers | under 8% (head), 10% (top) of cell area | head 5.34% (5,517 buffers) | `scripts/check_cells.tcl`, `mha_head` eco2 |
| static IR drop | 1.0% head, 2.0% top | head 0.32% | sign-off `ir`, `mha_head` eco2 |
| DRC, LVS, routing, antenna | clean | head: 0 DRC in the deck's windows, LVS and routing pass, no antenna rules in the kit | sign-off, `mha_head` eco2 |
| power, head, workload | | 8.41 mW | sign-off `power`, `mha_head` eco2 |
| RTL line and branch coverage | at least 90% | 100%, 100% | sign-off `coverage`, 5c77425 |
| mutants caught, head | 85% of 30, 70% of 20 in control | 90%, 85% | sign-off `mutants`, `mha_head` eco2 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% | sign-off `mutants` in a CI trial, c6bdf76 |
| gate-level runs, head | every run from four starts, both netlists | 22 of 22 | sign-off `gatesim`, `mha_head` eco2 |
| protocol models | under 5 minutes each | 153 s and 46 s, no error | `make model`, a6daf08 |
| placed floorplan and scan targets | pins, layers, macros, chains, M7 reservation | head 15 of 15; top 22 of 22 on the hand-fixed run, 21 of 22 on the clean rerun | `scripts/check_floorplan.tcl`, 1b1066c and 00b90fd |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (`doc/`), with the review's thirteen rows, the six cases of a second review and ten later changes.
- Murphi models of the messages and of the top pipeline, each checked in under five minutes, with seven planted faults each rejected.
- The full RTL at full size, the reference model and the self-checking testbench (eleven runs, about 25 s together).
- Constraints by mode for both levels, the flow with our own hooks, scan swap and stitching by location, the shift simulation and the four-state reset check.
- The head partition routed to GDS (0 router violations), with two scripted ECO rounds on the routed database (`make head-eco`), its hand-off views (`make head-views`), and a whole sign-off run that passes lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, grid, routing, parasitics, corners, electrical, clocks, sdc, constrained, exceptions, power, IR, DRC and LVS.
- Our own checks of what the sign-off does not judge: flat timing (`scripts/flat_timing.tcl`), clock insertion and skew at each level and across the hierarchy (`scripts/check_tree.tcl`), hold-buffer and SLVT shares and utilization (`scripts/check_cells.tcl`), each seen to fail on a bad input.

Open (each is in `signoff/pending` or in the review table):
- The top's mutants stand at 26 of 30, exactly at the bar (CI trial on commit c6bdf76); survivors in `mha_pipe` (P2 sharer-busy set compare), `mha_transaction_table` (`id_retire`), a head synchronizer reset and a head Err turn flag need better tests for margin.
- The top's clock tree, routing, GDS, views and whole sign-off run; therefore flat timing, the top's insertion and skew, IR drop and hold-buffer share at the top are not measured. The top's flow is scripted through global route.
- The top's own timing on the new RTL is not measured after placement (the last figure, -102.7 ps, is from the old RTL), and the sign-off's `size` check has not run on the new netlist.
- A head that only writes reaches about half its link's write rate (review row C4).
- After a core reset a link port can still take a transfer for up to four `head_clk` edges (review row C10).
- In shift, one test clock drives every tree, so the heads' `core_clk` to `head_clk` synchronizer flops get hold checks that grow with the difference of the two trees' insertion at the head pins, up to about 200 ps with the plan's budgets (found on a stand-in top by `scripts/flat_timing.tcl`). The top's scan ports of the `head_clk` chains are also budgeted 800 ps outside where the head allows 500.
- The head's hold was repaired to a 1 ps margin in the functional mode, so flat timing at the top, which reads a block's hold 4 to 6 ps worse, can still find misses on scan links.
- The top's scan chains are about twice as long as a head's, and the fixed chain map cannot balance them.

`runs/signoff.csv` is written by `signoff run signoff/mha_head.toml --record` and holds the head's figures of the run named above.

## Running it

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks (lock, design, bench, coverage, mutants) on the RTL, the head partition through global placement with its early sign-off and our floorplan check, and the top's synthesis with its early sign-off. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through the sign-off (`--only lock,design,bench`) |
| `make model` | the two Murphi protocol models (not in CI; needs the Debian package `rumur`) |
| `make head-place`, `make top-place` | one level through detailed placement, a database saved after each stage |
| `make head-final`, `make head-eco` | the head to GDS, then its two ECO rounds on the routed database |
| `make head-views` | the head's LEF abstract, Liberty per corner (one corner a session), netlist, SPEF and GDS |
| `make signoff` | every level to GDS, then the sign-off command and our own checks (hours) |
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
