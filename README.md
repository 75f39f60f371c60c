# Peshawar-MHA

Peshawar-MHA is the four-head port arbiter of a CXL pooled-memory expander. It sits between four host links (CXL.mem, 256-bit beats at 500 MHz each) and two DDR5 memory controllers (512-bit lines), keeps the pooled memory coherent for the four hosts with a hazard table and a sharer tracker that back-invalidates other holders on a write, and accepts one request and moves one 64 B line per 800 MHz core cycle. It is built in ASAP7 as one top level, `mha_top`, with four copies of one hardened head partition, `mha_head`, and 14 SRAM macros, with OpenROAD-flow-scripts and our own Tcl hooks.

![mha_head routed](runs/mha_head_routed.png)

The picture is the routed head partition (run `eco2` of `mha_head`, 77.8 x 153.5 um): the link ports along the south edge, the core-side ports along the north edge toward the top, and the write-data and S2M FIFOs filling most of the area between them (`runs/mha_head_routed_units.png` colours the cells by unit).

![mha_top routed](runs/mha_top_routed.png)

The second picture is the routed top after one ECO round (run `eco` of the top's flow files at 8db1e1e, rebuilt from synthesis on the signed head's LEF, 452.5 x 283.6 um; run record 31) as the flow's final report drew it: the four heads along the south edge, the regfile row and the write-buffer banks along the north edge, and the top's logic between them. `runs/mha_top_routed_clocks.png` shows its clock nets and `runs/mha_top_routed_units.png` its cells by unit.

## Status

**Not signed off.** The head is rebuilt and signed on this checkout's RTL and constraints: SIGNOFF PASS, 28 checks, on its second rebuild (head flow files of c5c0a3a, run record 28). The top is rebuilt from synthesis on the signed head's LEF (flow files of a618ddf, run record 30) and has one ECO round (run `eco`, flow files of 8db1e1e, run record 31). That round now routes in a session of its own and starts again in a new session when the router stops on a pin without an access point (DRT-1231), which took its route from a stall at 2,027 violations to clean in 23 min. Its whole sign-off run (run record 31) passes every check but two: setup at SS misses by 34.1 ps on 16 of 33,776 endpoints, and 283 pins at SS are over the slew limit, most of them on nets whose loads lie about 110 um apart in the band between the heads and the buffer macros; both stand in pending rows, so the top reads SIGNOFF OPEN (28 checks passed), not PASS. `lvs`, `macros` and `drc` now pass on the top (the stale head LEF of run record 29 was their cause), and hold passes at every corner in both modes. The ECO round's scripts have changed since (run record 32): hold in shift runs in a session of its own, which removes the second round's ORD-2018 in a scratch run, and each net over the slew limit on the extraction gets a repeater halfway to its loads, since the worst setup paths run through those nets. Rebuilt with them on the routed top, the round's detailed route stops with DRT-1231 as the router's third pass begins, on a pin of an unchanged flop, in every attempt (run record 32), so `make top-eco` at this checkout stops there, and every top figure below is of `eco` of 8db1e1e, made with the flow files of that commit.

This checkout mends three design faults, each with a test that fails on the RTL before the mend (commit ae7f052) and passes on it (commit f619c75): a head's own Err could go between the two DRS beats of a read, a head offered a request toward the top in the first `core_clk` cycle of a core reset, and a CONTROL bit cleared and set again while two heads' writes waited for each other's snoop responses hung both links. The head's link budgets now count from its link registers' mean arrival, as the interface specification does (850 ps each way at its pins, 800 ps at the top's ports plus the top's port buffer). The SRAM clock pins now count in the `core_clk` skew of our tree check and skew schedule, and `make signoff` fails unless every level's verdict reads SIGNOFF PASS. Each figure in the table names its run and commit; figures of cb21c30 are of the previous top.

The table holds the specification's targets against what has been measured. "Not run" means no run has measured it yet. Top figures come from the flow's own timer unless a check is named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, head, routed | 1.25 ns at SS, 0.63 V, 100 C | WNS +14.3 ps at SS (+33.3 TT, +44.6 FF), sign-off on its own extraction | `mha_head` eco2, head flow files of c5c0a3a |
| hold, head, routed | 0 at every corner, both modes | +1.1 ps worst (FF), +8.0 ps at SS, the same in shift | `mha_head` eco2, head flow files of c5c0a3a |
| head link inputs | 850 ps after the link registers' mean arrival at the head's pins | met within the setup figure above (the first rebuild missed by 3.5 ps on 79 inputs, run record 28) | `mha_head` eco2, head flow files of c5c0a3a |
| top after the tree | 1.25 ns; hold 0 | setup -8.02 ps, hold +0.59 ps (placement parasitics, both corners), 2,219 hold buffers; `core_clk` registers 475.5 to 528.7 ps | `mha_top` base, flow files of a618ddf, rebuilt from synthesis (run record 30) |
| top global route | no overflow; 1.25 ns | 310 gcells over after 10 iterations (M4 134, M6 88, M2 65); setup +11.55 ps after repair on global-route parasitics; `core_clk` registers 493.7 to 548.8 ps on the clock nets' own routes | `mha_top` base, flow files of a618ddf (run record 30) |
| top routed | 1.25 ns; hold 0 | after one ECO round, whole sign-off run: **setup -34.1 ps at SS on 16 endpoints (TNS -170.7 ps), missed**; hold met at every corner in both modes; before the round -118.39 ps (flow's extraction, run record 30) | sign-off `slack`, `mha_top` eco of 8db1e1e (run record 31) |
| slew and capacitance, top | 320 ps of slew; Liberty's capacitance limits | **283 pins over the slew limit at SS (184 at TT, 180 at FF), worst 833 ps, missed**; capacitance met | sign-off `electrical`, `mha_top` eco of 8db1e1e (run record 31) |
| throughput, four heads, half reads, each line requested once per 256 requests, no snoop, no eviction | at least 980 lines per 1,000 core cycles | 1001 | `test=workload` (`lines_per_kcycle`), 546ddbb |
| throughput, four heads, half reads, each write snooping one holder, no eviction | at least 980 | 999 | `test=workload` (`snooping_lines_per_kcycle`), 546ddbb |
| throughput, four heads, half reads, every request to a new line, each read evicting | at least 980 | **912, missed** | `test=workload` (`evicting_lines_per_kcycle`), 546ddbb |
| link rate of one head, 256 lines that hit in the tracker | one 256-bit beat per `head_clk` each way, at least 980 per 1,000 cycles | writes 1000, reads 997 | `test=one_head_rate`, 546ddbb |
| read rate of one head, new lines, each read evicting | at least 980 `drs` beats per 1,000 `head_clk` cycles | **671, missed** | `test=one_head_rate` (`evicting_read_beats_per_kcycle`), 546ddbb |
| request input to hazard decision | at most 5 core cycles | 3, asserted in every run | RTL assertion, e765a1e |
| buffer free to credit at the partition port | at most 4 core cycles | 2, asserted in every run | RTL assertion, e765a1e |
| cells, head (synthesized) | 25,000 planned; at most 75,000 without buffers and ties | 36,808 against the bound (39,851 synthesized) | sign-off `size`, `mha_head` eco2, head flow files of c5c0a3a |
| cells, top's own (synthesized) | 18,000 planned; at most 54,000 without buffers and ties | 53,405 against the bound (59,520 synthesized); by unit in `runs/cells_by_unit.txt` (older RTL) | sign-off `--only size`, f619c75 |
| utilization, SLVT, hold buffers, head | 58% at the start; SLVT at most 35%; hold buffers under 8% | 58% at the start, 70.4% routed; SLVT 6.2%; hold buffers 7.65% (7,686) | `scripts/check_cells.tcl`, `mha_head` eco2, head flow files of c5c0a3a |
| clock insertion and skew, head | 250 ps of core_clk and 400 ps of head_clk inside the head; skew 80 ps | core_clk 192.9 to 235.8 ps, skew 43.0 ps; head_clk 188.7 to 251.7 ps, skew 63.0 ps (extracted, after the ECO rounds) | `scripts/check_tree.tcl`, `mha_head` eco2, head flow files of c5c0a3a |
| clock insertion and skew, top and across the hierarchy, SRAM clock pins included | 595 ps; 80 ps (100 ps across the hierarchy); head pins at most 300 ps | top registers and SRAM pins 507.8 to 570.8 ps (62.9 ps), SRAM pins 542.5 to 568.8 ps, hierarchy 475.5 to 570.8 ps (95.3 ps); **head 1's `core_clk` pin at 301.9 ps, missed** (heads 0, 2, 3 at 299.3, 289.8, 284.4 ps) | `scripts/check_tree.tcl` on the flat SPEF, `mha_top` eco of 8db1e1e |
| static IR drop | 1.0% head, 2.0% top | head 0.26%; top passes (`power`, whole run) | sign-off `ir`, `power`, eco of 8db1e1e |
| DRC, LVS, routing | clean | head: 0 DRC markers beyond the stock rules, LVS and routing pass; top after its ECO round: `drc` (267 of 1,334 windows), `lvs`, `macros` and `routing` pass, 0 router violations | sign-off `drc`, `lvs`, `macros`, `routing`, eco of 8db1e1e |
| RTL line and branch coverage | at least 90% | 100%, 100% | sign-off `coverage`, 546ddbb |
| mutants caught, top | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20); survivors 2, 7, 18 and 94 | sign-off `mutants`, 546ddbb |
| mutants caught, head | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 90% (18 of 20) | sign-off `mutants`, `mha_head` eco2, head flow files of c5c0a3a |
| gate-level runs | every run from four starts, both netlists | head 22 of 22; top 24 of 24 | sign-off `gatesim`, eco of 8db1e1e |
| core reset at the head's boundary | nothing offered toward the top from the first `core_clk` edge of a core reset of any width | 5 of 5 cases on the RTL and on the synthesized head netlist; all 5 fail on the head RTL of ae7f052 | `scripts/head_reset_sim.sh`, f619c75 |
| scan shift through every chain | every chain of both levels | head 4 of 4 on its final netlist, and the core reset check 5 of 5 on it; top with its heads 23 of 23 | `scripts/shift_sim.sh`, eco of 8db1e1e |
| protocol models | under 5 minutes each | 153 s and 46 s, no error | `make model`, a6daf08 |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (`doc/`). The interface states the eight rules a reader of the ports had to guess before (MC credits after a core reset, the MC ports at the reset's first edge, what STATUS counts as in flight, distinct host tags, clock frequencies, decoders changed under held lines, register writes against requests, Err counts in a head reset), what a cleared CONTROL bit stops on each channel, and one reference for the link budgets at both levels.
- Murphi models of the messages and of the top pipeline, each checked in under five minutes, with seven planted faults each rejected.
- The full RTL at full size, the reference model and the self-checking testbench (twelve runs, all passing at 546ddbb and after). Every host checks that a read's two DRS beats leave back to back, `errors` provokes an Err beside a read's data, `biconflict` clears and sets CONTROL while two heads' writes wait for each other's snoop responses, and `scripts/head_reset_sim.sh` checks the head's boundary in core resets of any width.
- Constraints by mode for both levels, the flow with our own hooks, scan swap and stitching at both levels, the shift simulation and the four-state reset check.
- The head partition signed off on this checkout's RTL and constraints: rebuilt from synthesis through two scripted ECO rounds and its hand-off views, and a whole sign-off run with SIGNOFF PASS (28 checks, head flow files of c5c0a3a, views committed with it), with our floorplan, tree, cell, shift and core reset checks passing on it; the model check finds 2 clock-to-output arcs at SS and 9 at FF beyond its tolerance (scan_out[2] up to 11.2 ps, listed open).
- Our own checks of what the sign-off does not judge: flat timing (`scripts/flat_timing.tcl`), clock insertion and skew at each level and across the hierarchy with the SRAM clock pins in the skew (`scripts/check_tree.tcl`, seen to fail on an early macro clock in `make skew-fixture`), hold-buffer and SLVT shares and utilization (`scripts/check_cells.tcl`), the timing models against their level (`scripts/check_model.tcl`), each seen to fail on a bad input.
- The hand-off target (`make handoff`) and the committed views of both levels in `handoff/` (the top's from `eco` of 8db1e1e); the skew schedule (`doc/skew_schedule.rst`, no sink scheduled) and the known-risk analyses (`doc/analyses.rst`) generated on that build.

Open (each is in `signoff/pending` or in the review table):
- The top is not signed off. Its whole sign-off run on `eco` of 8db1e1e (run record 31) misses setup at SS by 34.1 ps on 16 endpoints (worst `u_mc_port0.b_stored` to `g_dispatch[1].u_s2m_dispatch.data_n[102]`) and has 283 pins over the slew limit at SS, worst 833 ps. 66 of the slew nets have their pins spread over 90 to 144 um, in the band between the heads and the buffer macros where global routing left 310 gcells over (not traced); the worst setup path runs through one of them, an OA222x2 taking 372 ps on the slew that reaches it. There the extraction gives a net more resistance and capacitance than the repairs' estimate (`net24938`: 6.0 kOhm and 39 fF against 4.2 kOhm and 23 fF), so `repair_design` sees the miss but buffers by the estimate and leaves it (run record 32). The round's scripts now put a repeater halfway on each such net and run hold in shift in a session of its own, which ends the second round's ORD-2018 in a scratch run; the scratch second round on `eco` of 8db1e1e left one setup endpoint to repair by its estimates. Rebuilt with them on `base`, the round's detailed route stops with DRT-1231 as the router's third pass begins, on a pin of an unchanged flop whose nets kept their wires, one more pin in each attempt, and a scratch second round of 190 nets on `eco` of 8db1e1e stopped the same way in its first pass; a `pin_access` call, the route in two calls and (in a scratch session) the older nets' wires marked FIXED did not change it, and why was not traced. So neither round has run to its end on these scripts, no sign-off run exists of them, and `make top-eco` stops in that route. The round's setup repair runs without its buffering moves, since with them it stopped on GRT-0703, whose cause inside the resizer was not traced.
- Our own checks on the top of run record 31 (eco of 8db1e1e with the signed head, on one flat SPEF): the tree check fails on head 1, whose `core_clk` pin sits at 301.9 ps against 300 ps (the tree stage aimed the pins at 271.3 ps on placement parasitics, and routing added 13 to 31 ps); flat timing fails functional setup at SS on the top's own 16 endpoints (-34.1 ps, as the sign-off) and on three paths from the top's scan inputs into head scan inputs (worst -103.2 ps, `scan_in[14]` into head 3, and -13.4 ps at TT), functional hold at FF on 3 endpoints (worst -0.8 ps, `mc0_rsp_data[77]`), and shift hold at every corner: -227.1 ps at SS on the 116 synchronizer first stages inside the heads, and at FF on 163 memory-controller inputs into the top's scan flops as well (worst -11.8 ps). The first are traced: one test clock reaches the heads' `core_clk` pins about 250 ps after their `head_clk` pins, so the 29 synchronizer first stages a head that capture on `core_clk` miss hold. They belong to the class of first stages that the top already cuts in shift with a proof, and flat timing carries the head's shift cuts over to each head, but the head's own constraints keep them timed until its next rebuild, because its ECO rounds read them; with the cut in a scratch copy the head's proof passes (60 of 60). The floorplan (26 of 26), cell (hold buffers 4.11%, SLVT 14.1%), shift exception (1,465 of 1,465) and shift simulation (23 of 23 chains) checks pass.
- The memory controllers' response data inputs needed about 100 ps of hold each at the tree stage of 94eb767 (run record 27), because their budget counts from the mean arrival with 5% derates on both sides and the u_mc_port1 registers were among the top's latest. It is not fixed at its cause: the top rebuilt from synthesis took 2,219 hold buffers at its tree stage (run record 30), most of them HB delay cells at these ports, and flat timing still reads -0.8 ps at FF there on the top of run record 31.
- Throughput with evictions misses the requirements' rate: 912 lines per 1,000 core cycles with four heads whose every request goes to a new line, and 671 `drs` beats per 1,000 `head_clk` cycles for one head reading new lines (both `test=workload` and `test=one_head_rate`, 546ddbb). The first is lost to refusals for a full hazard set, the second to the head's link side, which takes one S2M message per `head_clk` for each eviction's BISnp as well as the read data. In the same traffic single reads waited up to 3.15 us after their data had come back from the MC while younger reads went past; this is not traced and no bench check bounds a read's wait.
- No bench run at the top's ports has a core reset shorter than a `core_clk` period, because the MC model misses such a pulse and the host agent keeps its requests through it. The head's boundary in such a pulse is checked on its own.
- The top's mutants survive in 2, 7, 18 and 94; of these, two are equivalent, one changes an order that the interface leaves free, and two change when one crossing leaves its reset handshake, which the other crossings hide (reasoning only, run records 7 and 26).
- After a core reset a link port can still take a transfer for up to four `head_clk` edges (review row C10).
- The timing models put clock-to-output times too early at ports with a long wire inside the block: head `scan_out[2]` by 11.2 ps at SS on cb21c30's head, and the top's model of eco of 8db1e1e 43 arcs at SS and 192 at FF beyond the check's tolerance, up to 22.0 ps (`reg_rdata[5]`, SS); setup and hold arcs agree within 0.01 ps (`scripts/check_model.tcl`).
- `make signoff` has not run as one command from an empty build folder. On this machine the head took about 2 h from synthesis through both ECO rounds and its views (8 threads) and 15 min for its whole sign-off run; the top took 2 h 39 min to its final report on cb21c30, and on 8db1e1e 97 min for its ECO round with its final report and GDS (14 threads) and 71 min for its whole sign-off run (10 jobs). The chain is therefore run as `make signoff-head`, then `make signoff-top` on the build folder that the first left.

`runs/signoff.csv` is written by `signoff run ... --record`: it holds the head's figures of its whole run on the head flow files of c5c0a3a and the top's of its whole run on `eco` of 8db1e1e (started at commit 267727a, SIGNOFF OPEN: 28 checks passed, slack and electrical open under their pending rows).

## Running it

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks (lock, design, bench, coverage, mutants) on the RTL, the head's core reset check on the RTL, the head partition through global placement with its early sign-off and our floorplan check, and the top's synthesis with its early sign-off. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through the sign-off (`--only lock,design,bench`) |
| `make model` | the two Murphi protocol models (not in CI; needs the Debian package `rumur`) |
| `make head-place`, `make top-place` | one level through detailed placement, a database saved after each stage; the top's grid is first checked alone with the kit's DRC deck (`scripts/grid_drc.sh`) |
| `make top-grt-probe` | global route of the placed top without its tree, to judge the floorplan |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-views` | the top's later stages, its GDS and its hand-off views |
| `make head-views-cts`, then a top target with `HEAD_BUILD_VIEWS=build/views/mha_head_cts` | the top placed, clocked and routed on estimates from the head's clock-tree database, beside the head's own routing; the top's ECO round, GDS, views and sign-off still read the signed head's views |
| `make cells-by-unit` | both levels synthesized again with every module kept, their cells by unit against the flow's flat count and the sign-off's size figures, into `runs/cells_by_unit.txt` |
| `make top-route-report` | the routed top's pictures in `runs/` |
| `make top-eco` | the top's ECO rounds on its routed database up to the signed variant (`TOP_SIGNED_VARIANT`, `eco` by default): hold in shift on scan and reset paths in one session; port buffers, repeaters on the nets over the slew limit, slew, capacitance, setup and hold repair and global routing in a second; then detailed routing in a third, run again in a new session when the router stops on a pin without an access point, stopping the round when the router leaves a violation, and threshold voltage swaps on its own extraction; `eco2` is a second round on the sign-off's extraction of the first. At this checkout the first round's detailed route stops with DRT-1231 on the rebuilt top (run record 32) |
| `make head-final`, `make head-eco` | the head to GDS, then its two ECO rounds on the routed database |
| `make head-views` | the head's LEF abstract, Liberty per corner (one corner a session), netlist, SPEF and GDS |
| `make handoff` | every hand-off view of both levels from their signed builds into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of both modes resolved on the layout; then the skew schedule |
| `make handoff-update` | the LEF, Liberty and SDC of `build/handoff/` into the committed `handoff/`, and `handoff/MANIFEST` with the size and SHA-256 of each GDS, netlist and SPEF (`HANDOFF_LEVELS` picks the levels) |
| `make skew-schedule` | `doc/skew_schedule.rst` from the signed levels flat on one joined SPEF |
| `make skew-fixture` | the tree check and the skew schedule on a small generated top with four heads and two macros, balanced and with the 64x256 macro's clock about 95 and 145 ps early (not in CI) |
| `make analyses` | `doc/analyses.rst` from the sign-off outputs of both levels: the hazard and sharer loops at SS and FF, hold out of every macro's read data, the write buffer's reads to the north ports on M7 and the reserved tracks, IR drop through both levels and power by unit (`ANALYSES_TOP`, `ANALYSES_HEAD` and `ANALYSES_COMMIT` name the build) |
| `make flat-spef` | one SPEF of the signed top with each head's SPEF under its instance path, which our flat timing and tree check read |
| `make signoff` | every level to GDS, then the sign-off command and our own checks (hours); it splits into `make signoff-head` and `make signoff-top`, the second on the build folder that the first left |
| `bash scripts/reset_x_check.sh` | four-state Icarus reset check of the RTL |
| `bash scripts/head_reset_sim.sh` | core reset of the head alone in traffic, judged at its boundary toward the top, in Icarus on the RTL, or on a head netlist given as `HEAD_NETLIST` |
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
| `handoff/` | the committed hand-off views (LEF, Liberty, SDC) of each signed level, and the MANIFEST of the large ones |
| `scripts/` | CI, floorplan check, reset and shift simulations, layout pictures |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
