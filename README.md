# Peshawar-MHA

Peshawar-MHA is the four-head port arbiter of a CXL pooled-memory expander. It sits between four host links (CXL.mem, 256-bit beats at 500 MHz each) and two DDR5 memory controllers (512-bit lines), keeps the pooled memory coherent for the four hosts with a hazard table and a sharer tracker that back-invalidates other holders on a write, and accepts one request and moves one 64 B line per 800 MHz core cycle. It is built in ASAP7 as one top level, `mha_top`, with four copies of one hardened head partition, `mha_head`, and 14 SRAM macros, with OpenROAD-flow-scripts and our own Tcl hooks.

![mha_head routed](runs/mha_head_routed.png)

The picture is the routed head partition (run `eco2` of `mha_head`, 77.8 x 153.5 um): the link ports along the south edge, the core-side ports along the north edge toward the top, and the write-data and S2M FIFOs filling most of the area between them (`runs/mha_head_routed_units.png` colours the cells by unit).

![mha_top routed](runs/mha_top_routed.png)

The second picture is the routed top after its ECO round (run `eco` on commit cb21c30, built on the head's clock-tree views, 452.5 x 283.6 um; `runs/17_top_chain_swap_pass_signoff.rst`) as the flow's final report drew it: the four heads along the south edge, the regfile row and the write-buffer banks along the north edge, and the top's logic between them. `runs/mha_top_routed_clocks.png` shows its clock nets and `runs/mha_top_routed_units.png` its cells by unit.

## Status

**Not signed off.** The head is signed off again on this checkout's RTL (SIGNOFF PASS, run record 25); the top is not. The top is being rebuilt on the signed head's views (run record 27): at 94eb767 its tree stage ended with setup -3.3 ps and hold +0.4 ps on placement parasitics and 4,878 hold cells, after three stops on the hold of the memory controllers' response data inputs, and its global route with 274 gcells over and setup +1.9 ps after repair, with the `core_clk` registers at 485.3 to 537.3 ps on the clock nets' own routes. Detailed routing then kept the clock routes and finished with 0 violations and the reserved M7 tracks empty; the flow's final report on that routed top reads setup -92.6 ps (into the bank-1 buffer macro's write data, whose clock the move before detailed routing made earlier) and hold -23.6 ps at scan inputs. Its ECO rounds, views and sign-off have not run. Review row T12 found that a head's read could deliver its data before that head's older write of the same line completed; the cause was in the head's S2M link, whose NDR and DRS registers each loaded on their own channel's ready, and the head now loads either only when both are free, with two related changes in the top (`runs/25_clock_routes_first_and_link_order.rst`). Every bench run passes on this RTL, with the size checks at 53,388 of 54,000 cells (top) and 36,382 of 75,000 (head). The head's last SIGNOFF PASS (commit 9e0145e, rebuilt with the same figures at 09a0185 and cb21c30, `runs/08_head_routed_signoff.rst`) is therefore on the old head RTL. Its first rebuild on the new RTL (bde7491) failed five checks (the die 21 um2 over the locked outline, 41 pins over the slew limit, hold -0.5 ps at FF on 3 scan links, the recorded wire length, and the hand-off views not written), each fixed in the flow at 0cd76cc. That rebuild passes 27 checks of its whole sign-off run, with `slack`, `electrical` and `goals`, and fails only `rebuilt` (the committed views were the old head's, now replaced by its own) and `record` (cell area 7,909.8 against 7,750.9 um2 recorded for the old RTL); a whole run with `--record` on the committed views then gave SIGNOFF PASS (28 checks, head built at 0cd76cc, views committed at aebd296), and `runs/signoff.csv` holds its figures. The top still has to be rebuilt on these views. The top's last routed build and whole sign-off run are those of commit cb21c30 (SIGNOFF FAIL with 19 checks passed, `runs/17_top_chain_swap_pass_signoff.rst`). Since then the review of that top (`doc/design_review.rst`, rows T1 to T12) has changed the top's RTL, grid, tree, scan chains, constraints and ECO rounds. The top rebuilt with these on the signed head's views reached global route at 41196c8 (`runs/22_top_rebuild_signed_views.rst`), and the clock detours that it showed there are now avoided by routing the clock nets first (global route on that tree: registers 488.9 to 550.4 ps against 498.8 to 726.3 ps, run record 25). RTL freeze was declared at the RTL of 9e0145e; the RTL has changed since for review rows T9 (one head alone keeps its link busy, 1000 write and 997 read beats per 1,000 `head_clk` cycles) and T12. Each figure in the table names its run and commit; figures of cb21c30 are of the previous top.

The table holds the specification's targets against what has been measured. Each figure names its run and the commit whose files made it; "not run" means no run has measured it yet. Top figures come from the flow's own timer unless a check is named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, head, routed | 1.25 ns at SS, 0.63 V, 100 C | WNS +87.5 ps (sign-off, extracted) on the old head RTL; +86.4 ps on the first rebuild of the new one (that run failed other checks) | `mha_head` eco2, signed on 9e0145e and again on 09a0185 and cb21c30; rebuild at bde7491 (run record 25) |
| hold, head, routed | 0 at every corner, both modes | +0.9 ps worst (FF), +7.3 ps shift at SS on the old head RTL; -0.5 ps at FF on 3 scan links on the first rebuild of the new one | `mha_head` eco2, signed on 9e0145e and again on 09a0185 and cb21c30; rebuild at bde7491 (run record 25) |
| core_clk, top's own paths, after placement | within about 5% (-62 ps) | WNS 0.0 ps (ideal clocks); the worst path into a write-buffer macro has +85.1 ps; -31.6 ps on one path through head 3 (head views from its tree) | `mha_top` base, 3efe20c RTL, 182d9eb flow |
| top after the tree | 1.25 ns; hold 0 | current RTL, tree 2: setup +19.2 ps, hold +1.6 ps (placement parasitics, both corners), 12,691 hold buffers, registers 472.3 to 524.3 ps; tree 1: setup +2.8 ps, hold +1.6 ps, 14,185 hold buffers; 5937efa: setup +11.0 ps, hold +1.2 ps, 14,053 hold buffers | `mha_top` base, 1ad8d25 and 14b9648 (RTL of 9e0145e); 5937efa |
| top global route | no overflow; 1.25 ns | current RTL, tree 2: 38 gcells over after 10 iterations (M6 26, M4 7); setup -175.3 ps after repair_design, +4.4 ps after setup repair (global-route parasitics); tree 1: 330 gcells over after 10 iterations (M4 146, M6 113, M2 47); setup -206.2 ps after repair_design, +2.0 ps after setup repair (global-route parasitics); hold -48.7 ps on 1,093 endpoints, not repaired there. 5937efa: 310 gcells over, cleared by the detailed router | `mha_top` base, 1ad8d25 and 14b9648; 5937efa |
| top routed | 1.25 ns; hold 0 | whole sign-off run on `eco` (built on the head's clock-tree views, ECO round with its swap pass): setup -29.1 ps at SS (4 endpoints), +160.1 ps TT, +247.0 ps FF; hold func -1.0 ps at FF (1 endpoint); shift: hold -61.1 ps at FF (46), output hold -205.9 ps at SS (1,409 of 2,573), `cfg_rst_n` removal -17.4 ps. Flow's report before the round -102.4 ps (TNS -13,616.5 ps), hold -36.3 ps (930 endpoints). Earlier: routed top of 239a477 on the signed views, flow's report -63.0 ps before its ECO round (build lost) | sign-off `slack`, `mha_top` eco of cb21c30 (`runs/17_top_chain_swap_pass_signoff.rst`); 239a477 (`runs/16_top_routed_eco_signoff.rst`) |
| throughput | at least 980 lines per 1,000 cycles | 1000 | `test=workload`, 41196c8 |
| link rate of one head | one 256-bit beat per `head_clk` each way, at least 980 per 1,000 cycles | writes 1000, reads 997 (457 and 868 before the change of review row T9) | `test=one_head_rate`, 41196c8 (before: 4db4b96) |
| request input to hazard decision | at most 5 core cycles | 3, asserted in every run | RTL assertion, e765a1e |
| buffer free to credit at the partition port | at most 4 core cycles | 2, asserted in every run | RTL assertion, e765a1e |
| cells, head (synthesized) | 25,000 planned; at most 75,000 without buffers and ties | 39,867 synthesized in the flow at bde7491; 36,382 count against the bound (synthesis at the head's change of row T12); 39,270 and 36,275 before | sign-off `size` (run record 25); `runs/cells_by_unit.txt` is of the old RTL |
| cells, top's own (synthesized) | 18,000 planned; at most 54,000 without buffers and ties | 53,388 count against the bound after the changes of row T12 (52,850 at 41196c8, 58,882 synthesized then); by unit in `runs/cells_by_unit.txt` (old RTL) | sign-off `--only size` on a synthesis of the RTL of row T12 (run record 25); 41196c8 |
| utilization | head 58%, top 52% at the start | head 58% of the scanned netlist at the start, 69.1% routed; top 52%, 54.4% routed | `scripts/check_cells.tcl`, `mha_head` eco2 and `mha_top` eco of cb21c30 |
| SLVT cells | at most 35% a level | head 6.4%; top 8.0% routed | `scripts/check_cells.tcl`, `mha_head` eco2 and `mha_top` eco of cb21c30 |
| clock insertion and skew, head | 250 ps of core_clk and 400 ps of head_clk inside the head; skew 80 ps | core_clk 192.1 to 232.3 ps, skew 40.2 ps; head_clk 189.0 to 225.4 ps, skew 36.5 ps (extracted, after the ECO rounds) | `scripts/check_tree.tcl`, `mha_head` eco2 of 9e0145e, 09a0185 and cb21c30 |
| clock insertion and skew, top and across the hierarchy | 595 ps; 80 ps (100 ps across the hierarchy) | routed top on the head's clock-tree views: top registers 546.1 to 635.5 ps (89.5 ps), 171.4 ps across the hierarchy, SRAM clock pins up to 619.9 ps, heads' pins 272.3 to 296.4 ps (heads and top on one joined SPEF); `head_clk` 205.7 to 252.0 ps (46.1 ps). On the signed views at global route (239a477, clock buffers moved to their loads) top registers 499.5 to 557.8 ps (58.3 ps) | `scripts/check_tree.tcl`, `mha_top` eco of cb21c30; `top_clock_move.tcl` report, 239a477 |
| scheduled skew offsets | each at most 150 ps, inside 595 ps, listed with its paths and hold cost | none scheduled (no sink more than 100 ps outside the balanced window of `core_clk`, 80 ps of `head_clk_N`) | `make skew-schedule`, `mha_top` eco of cb21c30 with `mha_head` eco2 (`doc/skew_schedule.rst`) |
| hand-off timing models against their level's timing | within 1% or 2 ps (our own tolerance) | setup and hold arcs within 0.01 ps at both levels; clock-to-output arcs beyond it at ports with long wires inside: head 2 at SS and 8 at FF (up to 11.8 ps), top 18 at SS and 83 at FF (up to 22.6 ps) | `scripts/check_model.tcl`, `mha_head` eco2 and `mha_top` eco of cb21c30 |
| hold buffers | under 8% (head), 10% (top) of cell area | head 6.33% (6,692 buffers); top 9.28% routed (14,431 buffers) | `scripts/check_cells.tcl`, `mha_head` eco2 and `mha_top` eco of cb21c30 |
| static IR drop | 1.0% head, 2.0% top | head 0.22%; top 1.28% | sign-off `ir`, `mha_head` eco2 and `mha_top` eco of cb21c30 |
| DRC, LVS, routing, antenna | clean | head: 0 DRC in the deck's windows, LVS and routing pass, no antenna rules in the kit; top: `routing` and `lvs` pass, `drc` finds 2,439 V6 spacing errors in the grid's M6 to M7 via arrays (267 windows of 1,334 drawn) | sign-off, `mha_head` eco2 and `mha_top` eco of cb21c30 |
| power, workload | | head 8.46 mW; top 141.3 mW with its heads, 104.1 mW of it in the macros (Liberty only) | sign-off `power`, `mha_head` eco2 and `mha_top` eco of cb21c30 |
| RTL line and branch coverage | at least 90% | 100%, 100% | sign-off `coverage`, 41196c8 |
| mutants caught, head | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 90% (18 of 20) | sign-off `mutants`, RTL of 186030d with the bench of run record 26 (before: 27 of 30) |
| mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | sign-off `mutants`, RTL of 186030d with the bench of run record 26 (before: 18 of 20) |
| gate-level runs | every run from four starts, both netlists | head 22 of 22; top 22 of 22 (synthesized and final netlists) | sign-off `gatesim`, `mha_head` eco2 and `mha_top` eco of cb21c30 |
| core reset at the head's boundary | no valid, push, ack or credit toward the top from the first `core_clk` edge of a core reset of any width | 5 of 5 cases on the RTL and on its synthesized head netlist; all 5 fail on the head RTL of ae7f052 | `scripts/head_reset_sim.sh`, f619c75 |
| scan shift through every chain | every chain of both levels | head 4 of 4; top with its heads 20 of 20 on the routed netlists | `scripts/shift_sim.sh`, `mha_head` eco2 and `mha_top` eco of cb21c30 |
| protocol models | under 5 minutes each | 153 s and 46 s, no error | `make model`, a6daf08 |
| placed floorplan and scan targets | pins, layers, macros, chains, M7 reservation | head 15 of 15; top 22 of 22 on the routed top | `scripts/check_floorplan.tcl`, `mha_head` eco2 and `mha_top` eco of cb21c30 |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design-review table (`doc/`), with the review's thirteen rows, the six cases of a second review, ten later changes and the twelve rows of the routed top's review (T1 to T12).
- Murphi models of the messages and of the top pipeline, each checked in under five minutes, with seven planted faults each rejected.
- The full RTL at full size, the reference model and the self-checking testbench (twelve runs, all passing at 0cd76cc, with the directed run of review row T12). Four heads streaming into one hazard set give 214 requests per 1,000 cycles against a floor of 142 set by its four ways (`same_set_back_to_back` in `test=collide_set`, run record 26).
- Constraints by mode for both levels, the flow with our own hooks, scan swap and stitching by location at both levels, the shift simulation and the four-state reset check.
- The head partition signed off on its RTL before review row T12 (commit 9e0145e): routed to GDS (0 router violations), two scripted ECO rounds on the routed database (`make head-eco`), its hand-off views (`make head-views`), and a whole sign-off run with SIGNOFF PASS (rebuilt after the assertion guards, run on commit 9e0145e), with our own floorplan, tree, cell, shift and reset checks passing on it. Rebuilt from an empty build folder at commits 09a0185 and cb21c30, it passes again with the same figures.
- The top placed on the current RTL with its own paths meeting 1.25 ns (ideal clocks), its three `core_clk` chains and one `cfg_clk` chain stitched, and its tree built with the gated branches and the heads' clock pins balanced against the free tree (`flow/scripts/top_gate_balance.tcl`, `flow/scripts/top_head_balance.tcl`).
- The top routed to GDS with 0 router violations and its M7 reservation kept, first on the flow files of 102824b and again on the files of 5937efa with the regfile grid, and our floorplan check, cell check and the shift simulation through all 20 chains passing on it. On the second, the sign-off's `ir` check passes (VDD 1.15%, VSS 1.27% against 2%), and so do `gatesim` (22 of 22, synthesized and final netlists from all four starts), `routing`, `lvs`, `equiv`, `crossings`, `structure`, `power` (108.4 mW on the workload), `grid` and `macros`.
- The top's write-buffer banks each take their own candidate line, so a spill reaches the macros through one multiplexer; the tree step delays `cfg_clk` to `core_clk`'s mean, which puts the register port's flops within 25 ps of it at global route; the heads' and FIFOs' assertions wait until their reset has acted, and the top's synthesized netlist passes all gate-level runs.
- The top's RTL matches its netlist in the sign-off's `rtl` check: 6 of 6 on the synthesized, scan-swapped netlist, and on the routed top of cb21c30 in its whole run: three small flop arrays that synthesis turned into memories are packed, and 51 flops that always equal another are read from that one (`runs/13_top_rtl_check.rst`). Bench, coverage and mutants (26 of 30, 18 of 20) are unchanged.
- The top's whole sign-off run on a routed top of the current RTL (`eco` of cb21c30): 19 checks pass, among them `rtl`, `gatesim` (22 of 22), `routing`, `lvs`, `ir` (1.28% against 2%), `power` (141.3 mW), `sdc`, `constrained`, `exceptions`, `levels`, `grid`, `placement`, `equiv` and `crossings`; our floorplan check (22 of 22), cell check (hold buffers 9.28%, SLVT 8.0%) and the shift simulation through all 20 chains pass on it.
- RTL freeze, declared at the RTL of commit 9e0145e. On the current RTL the top's setup into the buffer macros' write data, the last miss that could have called for a pipeline stage, closes by the flow's repair at global route (-206.2 ps after repair_design to +2.0 ps, `runs/15_top_tree_heads_off.rst`). The head partition was signed off on this RTL. Review rows C4 and C10 stay open as stated limits of this RTL (below).
- The top's tree no longer carries the tree builder's 180 ps of delay at its root: the heads' `core_clk` pins are off the tree while it is built and hang on the clock port's net through repeaters, with delay buffers in front of both of the builder's roots (`flow/scripts/top_head_balance.tcl`); on the current RTL its registers spread from 512.2 to 605.8 ps at global route, against 515.5 to 685.7 ps on the tree of 5937efa.
- The top's ECO round (`make top-eco`) runs to its end on a routed top of the current RTL: it sets the flow's wire RC, lets resized cells move in its legalization and routes again every net whose pins changed (commits 0be40c6 and 1ea0375), clones no gates, and after the reroute extracts the routed nets and repairs setup once more by threshold voltage swaps (commit 1deed02): on cb21c30 the reroute left setup at -79.6 ps and the swaps took it to -29.1 ps as signed, against -250.9 ps after the round of 1ea0375. The `head_clk` port buffers' nets are named apart from their buffers, so the sign-off's parasitics check passes on the routed top.
- Our own checks of what the sign-off does not judge: flat timing (`scripts/flat_timing.tcl`), clock insertion and skew at each level and across the hierarchy (`scripts/check_tree.tcl`), hold-buffer and SLVT shares and utilization (`scripts/check_cells.tcl`), each seen to fail on a bad input.
- The hand-off target (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes of each level, from its signed build, with the small views committed in `handoff/` and held to every rebuild by the sign-off's `rebuilt` check; the head's are committed, from `eco2` of cb21c30. The timing models are compared with their level's own timing (`scripts/check_model.tcl`), and the skew schedule is generated (`make skew-schedule`); both seen to fail on a bad input (`runs/21_handoff_model_skew.rst`).

- One head alone keeps its link busy (review row T9): the top lends one spare write line to one head at a time, and returned landing-buffer credits and retried read lines lose no cycle; `test=one_head_rate` reads 1000 write and 997 read beats per 1,000 `head_clk` cycles, the workload 1000 lines per 1,000 cycles, coverage 100% and 100%, mutants 26 of 30 and 18 of 20, and the size check 52,850 of 54,000 cells, all at 41196c8.
- The top's die and core are fixed at the locked outline (452.511 x 283.629 um), and the floorplan check holds the database to it; the rebuilt top starts at 53% inside it.
- The top's grid uses single M7 supply stripes, one in each group of free tracks, and the kit's DRC deck runs on the grid alone (M6, V6, M7) before placement (`scripts/grid_drc.sh`): 0 markers on the rebuilt top's grid, against 14,138 V6 and 3,752 M6 markers on the grid of cb21c30.
- The top's scan chains are stitched by clock gate first and location second, in six `core_clk` chains and one `cfg_clk` chain on `scan_in`/`scan_out` [22:0], none longer than a head's (`runs/20_top_scan_by_clock_gate.rst`).
- Our flat timing and tree check read both levels on one joined SPEF, and fail while any boundary net lacks either side (`scripts/spef_merge.py`, `runs/19_flat_timing_joined_spef.rst`).
- Each level's synthesized cells by unit, against the plan's 25,000 and 18,000 (`make cells-by-unit`, `runs/cells_by_unit.txt`, section Levels and sizes of `doc/plan.rst`).

Open (each is in `signoff/pending` or in the review table):
- The top is not signed off. Its rebuild on the new head's signed views (row T1) was routed at 94eb767 (0 router violations, setup -92.6 ps and hold -23.6 ps in the flow's final report, no ECO round yet), and reached global route (`runs/27_top_tree_stage_memory_controller_hold.rst`): 274 gcells over, setup +1.9 ps after repair, 4,878 hold cells at the tree, 4,635 of them the HB4xp67 delay cells that the functional hold pass now may use, which have not been through detailed routing or the DRC deck yet. The memory controllers' response data inputs still need about 100 ps of hold each at the tree stage, because their budget counts from the mean arrival with the derates on both sides and the u_mc_port1 registers are the top's latest, so most of the tree stage's hold cells sit beside those ports. The rebuild before it (41196c8, `runs/22_top_rebuild_signed_views.rst`) reached global route: size check passing, the locked outline at 53% at the start, the grid clean on the kit's V6 rules, 5,948 hold buffers at the tree against 12,558, setup +2.6 ps after repair at global route, and 351 gcells over (338 on the later run of run record 25; 163 on cb21c30, which the detailed router cleared). Detailed routing with the clock nets' own routes, the two ECO rounds, GDS, views and the whole sign-off run are still to come. The rows below that name cb21c30 are that previous top's figures, and each has a change made for it that the rebuilt top must show closed.
- cb21c30's sign-off misses: setup -29.1 ps at SS on 4 endpoints and functional hold -1.0 ps at FF on 1 (review row T10), 87 pins over the slew limit at SS and 9 over capacitance, the ECO round's own buffers on nets that it timed without wire (row T5: every net now gets a placement estimate under the extraction, and a second round `eco2` repairs on the sign-off's extraction of the first; neither has run), one clock pin at 100.4 ps of slew at TT against 60 ps (`u_mc_port0.request_data_n[104]`), 2,439 V6 spacing errors in the grid (row T2: single M7 stripes now, 0 markers from the kit's deck on the rebuilt top's grid alone; the routed top's `drc` and `ir` not yet run), and `macros` on the clock-tree views' abstract (row T1: the rebuilt top uses the signed views).
- The tree (row T3): on cb21c30 the top's registers spread from 546.1 to 635.5 ps, 171.4 ps across the hierarchy on one joined SPEF, SRAM pins up to 619.9 ps. The plan gives the tree's window for every sink (section Clock trees of `doc/plan.rst`). On the tree of 41196c8 the global route of every net spread the registers from 498.8 to 726.3 ps, because the clock nets took detours around the congested middle of the strip; the same tree's clock nets routed alone timed at 488.8 to 552.7 ps, within 6 ps of the tree stage's placement estimate. The global-route stage now routes the clock nets alone first and keeps those routes for them (`flow/scripts/top_clock_route.tcl`), which gave 488.9 to 550.4 ps (61.6 ps) at the end of that stage on the tree of 41196c8. Not yet shown: that the detailed router keeps those routes, the heads' registers on the new head's views, and the hierarchy's spread.
- Shift mode (row T8): on cb21c30 the heads' S2M outputs missed output hold by up to 205.9 ps at SS, the register port's synchronizer input by 61.1 ps and `cfg_rst_n` removal by 17.4 ps; flat shift hold reads -223.0 ps at SS. Hold in shift is now cut only where no flop captures the path, each exception proved on the netlist (`scripts/shift_exceptions.tcl`), and both ECO rounds repair the rest in shift. With the new constraints, cb21c30 is left with -131.7 ps at SS on five `head_clk` scan outputs and `cfg_rst_n` removal at -17.4 ps, which a scratch run of the shift pass took to +13.8 ps at SS and +1.1 ps at FF with 11 buffers (`runs/23_shift_mode_classes.rst`); the rounds as a whole have not run, and flat shift timing still reads -210.8 ps, 116 endpoints of it at the heads' own synchronizers, whose exception waits for the head's next rebuild.
- Flat timing on one joined SPEF (row T6, `runs/19_flat_timing_joined_spef.rst`): on cb21c30, functional `core_clk` hold from the heads into the top -5.0 ps at SS and -6.7 ps at FF (the top's ECO rounds now repair hold to 8 ps for it, row T7); each head's `head_clk` hold +1.0 ps at FF, as on the head alone, so the head is not repaired again. Its group items also fail on two artefacts of the flat budgets (306 memory-controller inputs and two scan inputs timed from a head register), which are not fixed. The top's wires into the heads' input pins reach the heads' first cells with up to 1,135 ps of slew at SS (185 pins over 320 ps); the top's flow constraints now carry a design slew limit of 320 ps, which its repairs will apply at the heads' pins, not yet shown on a build.
- The head changed for row T12, so it must be rebuilt and signed again (`mha_top:levels` in `signoff/pending`). The rebuild at 0cd76cc passes 27 checks; `record` fails until the new head's figures are recorded from a whole run (run record 25), and the top's `levels` waits for that. The head's own mutant draw passes on the new RTL (28 of 30, 18 of 20, run record 26), and so does the top's (26 of 30, 19 of 20). Nothing in the bench reaches the dispatch case that the top's third T12 change guards against (a read line passing a queued Cmp).
- The size check's 53,388 cells leave 612 below the limit of 54,000 (52,850 before the changes of row T12), so any later RTL change must be counted again. The spare serves one head at a time: two heads streaming writes at once get 944 and 611 beats per 1,000 cycles (scratch run of the RTL of 3a631c1), which the requirements do not ask for.
- The top's mutants stand at 26 of 30, exactly at the bar, and 19 of 20 in the control group. Of the five survivors, two are equivalent and one changes an order that the interface leaves free (`runs/07_gatesim_and_head_mutants.rst`), and two change the time at which one crossing leaves its reset handshake, which the other crossings hide (`runs/26_same_set_and_short_head_resets.rst`). The third reset-handshake survivor is now caught by 0.3 ns head reset pulses.
- After a core reset a link port can still take a transfer for up to four `head_clk` edges (review row C10).
- The timing models put clock-to-output times too early at ports with a long wire inside the block, because `write_timing_model` takes the port net as a lumped capacitance: the head's `scan_out[2]` by 11.2 ps at SS, and the top of cb21c30 by up to 22.6 ps at its MC and register outputs (18 arcs at SS, 83 at FF). Setup and hold arcs agree within 0.01 ps.
- The top's hand-off views, model check and skew schedule have run only on the routed top of cb21c30; the committed `handoff/mha_top` and a skew schedule of the signed top wait for the rebuilt top.
- `make signoff` has not run as one command from an empty build folder (row T11). Its parts ran on cb21c30: the head 1 h 47 min with its sign-off, the top 2 h 39 min to its final report, 63 min for one ECO round and 56 min for its sign-off run, so the chain is longer than a working session; it is run as `make signoff-head`, then `make signoff-top` on the build folder that the head left.

`runs/signoff.csv` is written by `signoff run ... --record`: it holds the head's figures of its run at c72c739 (the rebuilt head's runs stay within 2% of them, so its `record` check passes) and the top's of its whole run on `eco` of cb21c30.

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
| `make top-eco` | the top's two ECO rounds on its routed database (`eco`, then `eco2` on the sign-off's extraction of the first): port buffers, hold in shift on scan and reset paths, slew, capacitance, setup and hold repair, incremental routing, threshold voltage swaps on its own extraction |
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
