# Peshawar-MHA

Peshawar-MHA is the four-head port arbiter of a CXL pooled-memory expander. It sits between four host links (CXL.mem, 256-bit beats at 500 MHz each) and two DDR5 memory controllers (512-bit lines), keeps the pooled memory coherent for the four hosts with a hazard table and a sharer tracker that back-invalidates other holders on a write, and accepts one request and moves one 64 B line per 800 MHz core cycle. It is built in ASAP7 as one top level, `mha_top`, with four copies of one hardened head partition, `mha_head`, and 14 SRAM macros, with OpenROAD-flow-scripts and our own Tcl hooks.

![mha_head routed](runs/mha_head_routed.png)

The picture is the routed head partition (run `eco2` of `mha_head`, 77.8 x 153.5 um): the link ports along the south edge, the core-side ports along the north edge toward the top, and the write-data and S2M FIFOs filling most of the area between them (`runs/mha_head_routed_units.png` colours the cells by unit).

![mha_top routed](runs/mha_top_routed.png)

The second picture is the routed top after its ECO round (run `eco` on commit 1ea0375, built on the head's clock-tree views, 452.5 x 283.6 um; `runs/16_top_routed_eco_signoff.rst`) as the flow's final report drew it: the four heads along the south edge, the regfile row and the write-buffer banks along the north edge, and the top's logic between them. `runs/mha_top_routed_clocks.png` shows its clock nets and `runs/mha_top_routed_units.png` its cells by unit.

## Status

**Not signed off.** The head partition passes its whole sign-off run on the current RTL: SIGNOFF PASS on commit 9e0145e, and again on its rebuild from an empty build folder at commit 09a0185, with the same figures (`runs/08_head_routed_signoff.rst`, `runs/16_top_routed_eco_signoff.rst`). **RTL freeze is declared at the RTL of commit 9e0145e**: the last miss that could have called for an RTL change, setup into the buffer macros' write data, closes by repair at global route on the current RTL (-206.2 ps to +2.0 ps, `runs/15_top_tree_heads_off.rst`). The top on the current RTL has been routed twice to 0 router violations, but no whole sign-off run of it exists. The first, on the files of 239a477 with the signed head's views, read setup -63.0 ps in the flow's report; its build folder was lost while its ECO round ran. The second, on commit 09a0185, was built beside the head on the estimated views of the head's clock-tree database to time the whole chain: those views gave the heads 41 ps more insertion, and its registers came out later (549.1 to 642.5 ps at global route, against 498.1 to 596.9 ps for the same tree on the signed views), and its flow report reads setup -102.4 ps and hold -36.3 ps before the ECO round; after its ECO round the flow reads setup -250.9 ps and hold -32.7 ps (5 endpoints), and a sign-off timing run (`--only slack,electrical,clocks`) reads setup -250.9 ps, functional hold -0.8 ps at FF and shift output hold -204.2 ps, since the round's reroute laid some repaired nets far longer than their estimates. The chain from an empty build folder to a signed top is longer than one working session here (about 1 h 50 min for the head with its sign-off run, and 2 h 50 min for the top to its routed final report, before its ECO round and its whole sign-off run). Each figure in the table names its run and commit.

The table holds the specification's targets against what has been measured. Each figure names its run and the commit whose files made it; "not run" means no run has measured it yet. Top figures come from the flow's own timer unless a check is named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, head, routed | 1.25 ns at SS, 0.63 V, 100 C | WNS +87.5 ps (sign-off, extracted) | `mha_head` eco2 rebuilt, signed on 9e0145e and again on 09a0185 |
| hold, head, routed | 0 at every corner, both modes | +0.9 ps worst (FF), +7.3 ps shift at SS | `mha_head` eco2 rebuilt, signed on 9e0145e and again on 09a0185 |
| core_clk, top's own paths, after placement | within about 5% (-62 ps) | WNS 0.0 ps (ideal clocks); the worst path into a write-buffer macro has +85.1 ps; -31.6 ps on one path through head 3 (head views from its tree) | `mha_top` base, 3efe20c RTL, 182d9eb flow |
| top after the tree | 1.25 ns; hold 0 | current RTL, tree 2: setup +19.2 ps, hold +1.6 ps (placement parasitics, both corners), 12,691 hold buffers, registers 472.3 to 524.3 ps; tree 1: setup +2.8 ps, hold +1.6 ps, 14,185 hold buffers; 5937efa: setup +11.0 ps, hold +1.2 ps, 14,053 hold buffers | `mha_top` base, 1ad8d25 and 14b9648 (RTL of 9e0145e); 5937efa |
| top global route | no overflow; 1.25 ns | current RTL, tree 2: 38 gcells over after 10 iterations (M6 26, M4 7); setup -175.3 ps after repair_design, +4.4 ps after setup repair (global-route parasitics); tree 1: 330 gcells over after 10 iterations (M4 146, M6 113, M2 47); setup -206.2 ps after repair_design, +2.0 ps after setup repair (global-route parasitics); hold -48.7 ps on 1,093 endpoints, not repaired there. 5937efa: 310 gcells over, cleared by the detailed router | `mha_top` base, 1ad8d25 and 14b9648; 5937efa |
| top routed | 1.25 ns; hold 0 | current RTL: 239a477 (signed head's views, clock buffers moved to their loads), setup -63.0 ps (TNS -2,248.5 ps) before the ECO round, which did not finish; 09a0185 (head's clock-tree views), setup -102.4 ps (TNS -13,616.5 ps) and hold -36.3 ps (930 endpoints) before the ECO round; after it (`eco`, 1ea0375) setup -250.9 ps (TNS -30,495.6 ps) and hold -32.7 ps on 5 endpoints, and in the sign-off's timing run setup -250.9 ps (392 endpoints), hold -0.8 ps func FF, shift hold -61.0 ps and output hold in shift -204.2 ps. Before the rtl-check fix, 5937efa: setup -259.8 ps (TNS -41,231 ps), hold -99.2 ps at FF, no repair since the tree (flow's extraction); earlier routed top of 102824b: sign-off setup -315.64 ps, hold -107.1 ps func FF, -400.4 ps shift SS | flow's report, `mha_top` base of 239a477 and 09a0185 (`runs/16_top_routed_eco_signoff.rst`); 5937efa; 102824b |
| throughput | at least 980 lines per 1,000 cycles | 999 | `test=workload`, 10a1ed1 |
| request input to hazard decision | at most 5 core cycles | 3, asserted in every run | RTL assertion, e765a1e |
| buffer free to credit at the partition port | at most 4 core cycles | 2, asserted in every run | RTL assertion, e765a1e |
| cells, head (synthesized) | 25,000 planned, at most 75,000 | 39,270 (`CREDIT_DEPTH` 12) | sign-off `size`, `mha_head` eco2 rebuilt, signed on 9e0145e |
| cells, top's own (synthesized) | 18,000 planned, at most 54,000 | 55,523 cells with buffers and ties by the flow's count (56,020 before the rtl-check fix, 50,257 of them without buffers and ties); 49,051 before the write-buffer change, by the sign-off's `size` check | flow, rtl-check fix (`runs/13_top_rtl_check.rst`) and 3efe20c; sign-off `size`, 6c0fb66 |
| utilization | head 58%, top 52% at the start | head 58% of the scanned netlist at the start, 69.1% routed; top 52%, 54.2% routed | `scripts/check_cells.tcl`, `mha_head` eco2 rebuilt, signed on 9e0145e; `mha_top` base, 5937efa |
| SLVT cells | at most 35% a level | head 6.4%; top 8.3% routed | `scripts/check_cells.tcl`, `mha_head` eco2 rebuilt, signed on 9e0145e; `mha_top` base, 5937efa |
| clock insertion and skew, head | 250 ps of core_clk and 400 ps of head_clk inside the head; skew 80 ps | core_clk 192.1 to 232.3 ps, skew 40.2 ps; head_clk 189.0 to 225.4 ps, skew 36.5 ps (extracted, after the ECO rounds) | `scripts/check_tree.tcl`, `mha_head` eco2 rebuilt, signed on 9e0145e |
| clock insertion and skew, top and across the hierarchy | 595 ps; 80 ps (100 ps across the hierarchy) | current RTL at global route: tree 2 with its clock buffers moved to their loads (239a477), top registers 499.5 to 557.8 ps (58.3 ps); on the head's clock-tree views (09a0185) 549.1 to 641.7 ps; tree 2 before the move, top registers 498.1 to 596.9 ps (98.8 ps), heads' pins 263.9 to 273.9 ps at the tree; tree 1, 512.2 to 605.8 ps (93.6 ps), heads' pins 275.2 to 297.9 ps. Routed top of 5937efa, no repair since the tree: top registers 523.6 to 679.5 ps (155.9 ps), 213.3 ps across the hierarchy, heads' pins 287.1 to 357.2 ps, SRAM clock pins up to 634.1 ps; 515.5 to 685.7 ps at global route | `top_clock_move.tcl` report, 239a477 and 09a0185; `top_grt_pre.tcl` report, 1ad8d25 and 14b9648; `scripts/check_tree.tcl` and `top_grt_post.tcl`, routed top of 5937efa |
| hold buffers | under 8% (head), 10% (top) of cell area | head 6.33% (6,692 buffers); top 8.68% routed (14,053 buffers) | `scripts/check_cells.tcl`, `mha_head` eco2 rebuilt, signed on 9e0145e; `mha_top` base, 5937efa |
| static IR drop | 1.0% head, 2.0% top | head 0.21% (VDD), 0.22% (VSS); top 1.15% (VDD), 1.27% (VSS) with the regfile grid, against 3.531% and 4.411% on the old grid (102824b) | sign-off `ir`, `mha_head` eco2 rebuilt (9e0145e); routed top of 5937efa |
| DRC, LVS, routing, antenna | clean | head: 0 DRC in the deck's windows, LVS and routing pass, no antenna rules in the kit; top: 0 router violations, and the sign-off's `routing` (0 opens, shorts or rule violations over 87,945 nets) and `lvs` pass; its DRC deck had not reported when these figures were taken | sign-off, `mha_head` eco2 rebuilt (9e0145e); routed top of 5937efa |
| power, head, workload | | 8.46 mW | sign-off `power`, `mha_head` eco2 rebuilt, signed on 9e0145e |
| RTL line and branch coverage | at least 90% | 100%, 100% | sign-off `coverage`, 10a1ed1 |
| mutants caught, head | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off `mutants`, `mha_head` eco2 rebuilt, signed on 9e0145e |
| mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20), also on the RTL of the rtl-check fix | sign-off `mutants`, 10a1ed1 and 9e0145e |
| gate-level runs | every run from four starts, both netlists | head 22 of 22; top 22 of 22 (synthesized and final netlists) | sign-off `gatesim`, `mha_head` eco2 rebuilt (9e0145e); routed top of 5937efa |
| scan shift through every chain | every chain of both levels | head 4 of 4; top with its heads 20 of 20, 256 bits each, on the routed netlists | `scripts/shift_sim.sh`, `mha_head` eco2 rebuilt (9e0145e); routed top of 5937efa |
| protocol models | under 5 minutes each | 153 s and 46 s, no error | `make model`, a6daf08 |
| placed floorplan and scan targets | pins, layers, macros, chains, M7 reservation | head 15 of 15; top 22 of 22 on the routed top | `scripts/check_floorplan.tcl`, `mha_head` eco2 rebuilt, signed on 9e0145e; `mha_top` base, 5937efa |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (`doc/`), with the review's thirteen rows, the six cases of a second review and ten later changes.
- Murphi models of the messages and of the top pipeline, each checked in under five minutes, with seven planted faults each rejected.
- The full RTL at full size, the reference model and the self-checking testbench (eleven runs, about 31 s together).
- Constraints by mode for both levels, the flow with our own hooks, scan swap and stitching by location at both levels, the shift simulation and the four-state reset check.
- The head partition signed off on the current RTL: routed to GDS (0 router violations), two scripted ECO rounds on the routed database (`make head-eco`), its hand-off views (`make head-views`), and a whole sign-off run with SIGNOFF PASS (rebuilt after the assertion guards, run on commit 9e0145e), with our own floorplan, tree, cell, shift and reset checks passing on it. Rebuilt from an empty build folder at commit 09a0185, it passes again with the same figures.
- The top placed on the current RTL with its own paths meeting 1.25 ns (ideal clocks), its three `core_clk` chains and one `cfg_clk` chain stitched, and its tree built with the gated branches and the heads' clock pins balanced against the free tree (`flow/scripts/top_gate_balance.tcl`, `flow/scripts/top_head_balance.tcl`).
- The top routed to GDS with 0 router violations and its M7 reservation kept, first on the flow files of 102824b and again on the files of 5937efa with the regfile grid, and our floorplan check, cell check and the shift simulation through all 20 chains passing on it. On the second, the sign-off's `ir` check passes (VDD 1.15%, VSS 1.27% against 2%), and so do `gatesim` (22 of 22, synthesized and final netlists from all four starts), `routing`, `lvs`, `equiv`, `crossings`, `structure`, `power` (108.4 mW on the workload), `grid` and `macros`.
- The top's write-buffer banks each take their own candidate line, so a spill reaches the macros through one multiplexer; the tree step delays `cfg_clk` to `core_clk`'s mean, which puts the register port's flops within 25 ps of it at global route; the heads' and FIFOs' assertions wait until their reset has acted, and the top's synthesized netlist passes all gate-level runs.
- The top's RTL matches its netlist in the sign-off's `rtl` check (6 of 6 on the synthesized, scan-swapped netlist): three small flop arrays that synthesis turned into memories are packed, and 51 flops that always equal another are read from that one (`runs/13_top_rtl_check.rst`). Bench, coverage and mutants (26 of 30, 18 of 20) are unchanged.
- RTL freeze, declared at the RTL of commit 9e0145e. On the current RTL the top's setup into the buffer macros' write data, the last miss that could have called for a pipeline stage, closes by the flow's repair at global route (-206.2 ps after repair_design to +2.0 ps, `runs/15_top_tree_heads_off.rst`). The head partition was signed off on this RTL. Review rows C4 and C10 stay open as stated limits of this RTL (below).
- The top's tree no longer carries the tree builder's 180 ps of delay at its root: the heads' `core_clk` pins are off the tree while it is built and hang on the clock port's net through repeaters, with delay buffers in front of both of the builder's roots (`flow/scripts/top_head_balance.tcl`); on the current RTL its registers spread from 512.2 to 605.8 ps at global route, against 515.5 to 685.7 ps on the tree of 5937efa.
- The top's ECO round (`make top-eco`) runs to its end on a routed top of the current RTL: it sets the flow's wire RC, lets resized cells move in its legalization and routes again every net whose pins changed (commits 0be40c6 and 1ea0375), and the `head_clk` port buffers' nets are named apart from their buffers, so the sign-off's parasitics check passes on the routed top (commit 9533772; 3 of 3 on 09a0185). Its figures are open (below).
- Our own checks of what the sign-off does not judge: flat timing (`scripts/flat_timing.tcl`), clock insertion and skew at each level and across the hierarchy (`scripts/check_tree.tcl`), hold-buffer and SLVT shares and utilization (`scripts/check_cells.tcl`), each seen to fail on a bad input.

Open (each is in `signoff/pending` or in the review table):
- The top on the current RTL has no sign-off run past its extraction (`runs/16_top_routed_eco_signoff.rst`). It was routed to 0 router violations on the files of 239a477 with the signed head's views (flow's report: setup -63.0 ps before its ECO round), and that build was lost while its ECO round ran. On commit 09a0185 it was routed again (0 violations after 27 iterations, 78 minutes at 12 threads) on the head's clock-tree views: setup -102.4 ps and hold -36.3 ps (930 endpoints) in the flow's report before its ECO round. The round, run to its end for the first time after two fixes, nearly closed hold (5 endpoints, -32.7 ps) but took setup to -250.9 ps, because it judged its repairs on estimates of the nets it changed and the reroute laid some of them far longer; a second round on the sign-off's extraction of the first, as the head's flow has, has not run. The sign-off's timing run on it (`--only`) also reads 95 pins over the slew limit and 8 over capacitance at SS, and one clock pin over the clock slew limit (100.4 ps at TT against 60 ps), while its other clock items, port registers' skew among them, pass. Its GDS was merged only for that top on the head's clock-tree views; the top's views, a whole sign-off run and our own checks have not run on a top of the current RTL.
- The whole chain from an empty build folder to a signed top is longer than one working session here: on 09a0185 the head took about 1 h 50 min with its whole sign-off run, and the top 2 h 50 min to its routed final report, before its extraction, ECO round and whole sign-off run. Building the top on the head's clock-tree views saves the head's time but gives the heads 41 ps more insertion, which the top's tree follows, so the signed top must be built on the signed views.
- Shift hold at the heads' S2M outputs: at global route the outputs that leave a head on `head_clk` (about 350 ps) miss hold by up to 163.2 ps against the one test clock's mean arrival (about 514 ps) on 1,401 endpoints; the plan's 100 ps for `head_clk` at the top and the top's hold-buffer share leave no room for the obvious repairs (`runs/16_top_routed_eco_signoff.rst`).
- The routed top of 5937efa has had no repair since its tree: setup misses by 259.8 ps into the buffer macros' write data (988 endpoints), functional hold by 100.4 ps at FF (2,190, scan links behind long leaf clock wires), shift hold by 92.0 ps and output hold in shift by 185.1 ps, and 712 pins are over the slew limit. The ECO round (`make top-eco`) has not run on it.
- The top's tree misses its limits at global route: on the current RTL (tree 1) its registers spread from 512.2 to 605.8 ps (93.6 ps against 80 ps, the latest 10.8 ps past 595 ps); the latest sat on a leaf that six regfile clock pins loaded to 164.6 fF, and the clock port's net carried the heads' first repeaters 60 um away (162.3 ps). Both are changed in a second form of the tree (1ad8d25), which reads 498.1 to 596.9 ps at global route (98.8 ps, the latest 1.9 ps past 595 ps): its latest registers are the same `u_mc_port1` group as on tree 1, whose branch has not been read yet. On the tree of 5937efa the spread was 515.5 to 685.7 ps.
- The sign-off ran on that top in groups, not as one whole run, and its `drc`, `clocks`, `sdc`, `constrained` and `exceptions` checks had not reported when these figures were taken; the top was built on the views of the head signed off at c72c739, so its `levels` check cannot pass.
- The sign-off's `rtl` check passes on the synthesized netlist of the current RTL but has not run on a routed top of it. Every routed top so far is of the RTL before that fix, and fails it (1,440 registers).
- Our flat timing and tree script fail at the top on 5,524 head-boundary nets whose parasitics come from one side's SPEF each, and go on to measure.
- Flat with the routed top of 5937efa, each head's `head_clk` links miss hold by 2.6 ps in the functional mode (10 endpoints a head), which the head alone passes with +0.9 ps; the scan inputs of heads 2 and 3 miss by 94.4 and 92.8 ps, and the top's own `core_clk` hold by 103.4 ps before repair. The head's functional hold was repaired to a 1 ps margin only, because a larger one would take its hold buffers past 8%.
- The top's mutants stand at 26 of 30, exactly at the bar. The six survivors are traced in `runs/07_gatesim_and_head_mutants.rst`: two are equivalent, one changes an order that the interface leaves free, and three change a reset handshake that the other crossings hide.
- A head that only writes reaches about half its link's write rate (review row C4).
- After a core reset a link port can still take a transfer for up to four `head_clk` edges (review row C10).
- In shift, one test clock drives every tree, so the heads' `core_clk` to `head_clk` synchronizer flops get hold checks that grow with the difference of the two trees' insertion at the head pins, up to about 200 ps with the plan's budgets (found on a stand-in top by `scripts/flat_timing.tcl`). Flat on the routed top of 102824b, shift hold missed by up to 400.4 ps at SS; on the routed top of 5937efa, with `cfg_clk` delayed, the sign-off reads -92.0 ps at SS (384 endpoints) and our flat timing with the heads -301.3 ps (849), because the heads' `core_clk` pins arrive at 287 to 357 ps.
- The top's scan chains are about 1.6 times as long as a head's (4,656 flops against 2,940), and the fixed chain map cannot balance them.

`runs/signoff.csv` is written by `signoff run signoff/mha_head.toml --record` and holds the head's figures of its run at c72c739; the rebuilt head's run stays within 2% of them, so its `record` check passes.

## Running it

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks (lock, design, bench, coverage, mutants) on the RTL, the head partition through global placement with its early sign-off and our floorplan check, and the top's synthesis with its early sign-off. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through the sign-off (`--only lock,design,bench`) |
| `make model` | the two Murphi protocol models (not in CI; needs the Debian package `rumur`) |
| `make head-place`, `make top-place` | one level through detailed placement, a database saved after each stage |
| `make top-grt-probe` | global route of the placed top without its tree, to judge the floorplan |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-views` | the top's later stages, its GDS and its hand-off views |
| `make head-views-cts`, then a top target with `HEAD_BUILD_VIEWS=build/views/mha_head_cts` | the top placed, clocked and routed on estimates from the head's clock-tree database, beside the head's own routing; the top's ECO round, GDS, views and sign-off still read the signed head's views |
| `make top-route-report` | the routed top's pictures in `runs/` |
| `make top-eco` | the top's ECO round on its routed database: port buffers, slew, capacitance, setup and hold repair, incremental routing |
| `make head-final`, `make head-eco` | the head to GDS, then its two ECO rounds on the routed database |
| `make head-views` | the head's LEF abstract, Liberty per corner (one corner a session), netlist, SPEF and GDS |
| `make signoff` | every level to GDS, then the sign-off command and our own checks (hours) |
| `bash scripts/reset_x_check.sh` | four-state Icarus reset check of the RTL |
| `bash scripts/shift_sim.sh head` or `top` | scan shift simulation through every chain of a stitched netlist |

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
