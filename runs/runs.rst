==========
Run table
==========

One row per flow run that decided something, newest last. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the run's own parasitics. Records of the runs
are in the files named in the last column.

.. csv-table::
   :header: "level", "run", "commit", "stage reached", "WNS (ps)", "TNS (ps)", "hold", "overflow", "DRC", "area (um2)", "record"

   "head", "base", "51e0203", "detailed placement", "reset group -138.7; core_clk +137.5; head_clk +309 (ideal clocks)", "-390", "not run", "not run", "not run", "6,665 cells in 10,204 core", "01_head_trial_placement.rst"
   "head", "base", "f9cce76", "synthesis", "", "", "", "", "", "5,797 cells", "01_head_trial_placement.rst"
   "top", "Yosys count", "9721949", "synthesis", "", "", "", "", "", "79,751 to 52,254 cells (count)", "02_top_rtl_size_and_throughput.rst"
   "head", "base", "1b1066c", "clock tree and hold repair", "setup +74, hold +1.6 (flow's estimate, both corners)", "0", "6,645 buffers, 6.2% of cell area", "", "", "7,811 cells, 78.3% of the core", "mha_head_route.rst"
   "head", "base", "1b1066c", "global route (stopped at GRT-0228, rerun with its repairs skipped)", "setup +42, hold -2.9", "0", "", "0", "15,582 after the first detailed pass", "", "mha_head_route.rst"
   "top", "base", "1b1066c", "detailed placement, one manual fix", "core_clk -102.7 on the top's own paths (ideal clocks)", "-41,400", "not run", "GPL congestion 1.25", "not run", "10,857 cells in 115,767 core", "this page"
   "head", "base", "f438df8", "GDS", "core_clk +96 (flow's report)", "0", "5,115 hold buffers, 4.84%", "0", "0 router violations", "7,767 um2 of cells in 11,439 core (67.9%)", "08_head_routed_signoff.rst"
   "head", "base, sign-off", "f438df8", "whole sign-off run", "setup +96.0; hold func FF -3.2, shift SS -53.7", "", "", "", "0 (DRC windows)", "", "08_head_routed_signoff.rst"
   "head", "eco", "68acb74", "ECO round 1, whole sign-off run at 8c1984c", "setup +96.0; hold -3.3 (FF, 100 scan links)", "", "84 hold buffers added", "", "0 router violations", "", "08_head_routed_signoff.rst"
   "top", "base", "e765a1e", "synthesis", "MC response to buffer macros 10 levels (was 18)", "", "", "", "", "49,051 cells (flow's count)", "04_top_size_and_response_path.rst"
   "top", "base, abutted regfile columns", "230da1c RTL, work tree", "global route without the tree, stopped", "core_clk -161.0 at placement (ideal clocks)", "-99,923", "not run", "14,750 after 10 iterations, rising", "not run", "85,592 instances, 53.1% of the core", "06_top_route.rst"
   "top", "base, 20 um passage", "230da1c RTL, work tree", "clock tree, stopped in hold repair", "-191 after the tree, before repair", "", "-514 (test controls across clocks)", "4,607 after 10 iterations (without the tree)", "not run", "85,506 instances, 53.1% of the core", "06_top_route.rst"
   "top", "base, 28.5 um passage", "230da1c RTL, work tree", "clock tree and repair", "-47.0 (write buffer data)", "-3,279", "+2.4 (FF), 6,168 hold buffers (1.2%)", "345 after 15 iterations (without the tree)", "not run", "85,692 instances, 53.1% of the core", "06_top_route.rst"
   "head", "eco2, sign-off", "c72c739", "whole sign-off run, SIGNOFF PASS", "setup +96.6; hold +0.8 (FF)", "0", "", "", "0", "7,751 cells in 11,952 die", "08_head_routed_signoff.rst"
   "top", "base, stitched, centred columns", "6c0fb66", "detailed placement; global route probe without the tree, stopped", "core_clk 0.0 own paths; -4.3 through head 3 (ideal clocks)", "-4.3", "not repaired (-20.4)", "2,691, 1,358, 657 at iterations 5, 10, 15", "not run", "10,626 um2 of cells, 53.2% of the core", "09_top_new_rtl_floorplan_tree.rst"
   "top", "base, centred columns", "6c0fb66", "clock tree and repair (first balancing of the heads' pins only)", "+10.7", "0", "+0.8 (FF), 6,695 hold buffers", "", "", "registers 466.5 to 598.1 ps", "09_top_new_rtl_floorplan_tree.rst"
   "top", "base, upper regfiles flush north", "58381ef", "global route probe without the tree, stopped", "", "", "", "4,261 at iteration 5", "", "", "09_top_new_rtl_floorplan_tree.rst"
   "top", "base, regfile row", "3ac3d50", "detailed placement; global route probe without the tree", "-3.5 through head 3 (ideal clocks)", "-3.5", "", "392, 41, 1 at iterations 5, 10, 15", "", "52.3% of the core", "09_top_new_rtl_floorplan_tree.rst"
   "top", "base, regfile row", "3ac3d50", "clock tree, balancing and repair", "+52.6", "0", "+1.4 (FF), 16,304 hold buffers, 10.05%", "", "", "54.4% of the core; registers 469.3 to 534.9 ps", "09_top_new_rtl_floorplan_tree.rst"
   "top", "base, regfile row", "3d39e0a", "global route with the tree, still running", "", "", "", "198, 21, 5 at iterations 10, 20, 30", "", "", "09_top_new_rtl_floorplan_tree.rst"
   "top", "base, regfile row", "9fd3ca3", "global route (20 iterations, overflow allowed) and repair_design; incremental route stopped after 1 h", "", "", "", "10 edges at iteration 20", "", "515 buffers from repair_design", "10_top_route.rst"
   "top", "base, regfile row", "5555686", "global route (20 iterations), repairs skipped; GRT-0116 in the incremental route", "", "", "", "10 edges at iteration 20", "", "", "10_top_route.rst"
   "top", "base, regfile row", "21bb6ed", "global route (10 iterations, clock rules off); EST-0005 after the antenna repair", "", "", "", "116 edges at iteration 10, at most 3 tracks", "", "1,747,333 um of wire", "10_top_route.rst"
   "top", "base, regfile row", "4568816", "global route (10 iterations, clock rules off, antenna repair skipped), no repair", "-218.8 (spill_valid to a bank-1 buffer macro)", "-46,341", "-86.8 (scan link)", "116 edges at iteration 10, at most 3 tracks", "", "1,747,333 um of wire", "10_top_route.rst"
   "top", "base, regfile row", "102824b", "detailed route (12 threads, 2 h 02 min), final report and GDS, no repair since the tree", "-315.6 (spill_valid to a bank-1 buffer macro, flow's extraction)", "-217,015", "-105.6 (FF, scan link behind a 111 um clock wire)", "116 edges at global route, cleared", "0 router violations", "1,543,037 um of wire; 54.4% of the core", "11_top_routed_signoff.rst"
   "top", "scratch: SKIP_INCREMENTAL_REPAIR = 0", "102824b and that change", "global route with repair_design and repair_timing (3 threads, 3 h 12 min of repairs)", "-73.2 (global-route parasitics)", "-73.2", "-7.8 (FF), 19,815 hold buffers", "116 edges; overflow left in the incremental routes", "", "387 + 36 buffers", "11_top_routed_signoff.rst"
   "top", "base, per-bank write data", "3efe20c RTL, 182d9eb flow", "detailed placement (head views from its tree)", "0.0 own paths; -31.6 through head 3 (ideal clocks)", "0", "", "", "", "56,020 cells synthesized (50,257 without buffers and ties)", "12_top_tree_and_grid.rst"
   "top", "base, 40 um clock buffer distance", "182d9eb", "clock tree and repair, global route without repair", "+1.4 after the tree (placement parasitics)", "0", "+0.6, 16,785 hold buffers (10.19%); core_clk registers 610.9 to 774.4 ps at global route", "282", "", "", "12_top_tree_and_grid.rst"
   "top", "scratch: tree builder's own arguments", "182d9eb and that change", "clock tree and repair, global route without repair", "+0.1 after the tree (placement parasitics)", "0", "+0.4, 13,323 hold buffers (8.27%); core_clk registers 583.6 to 777.9 ps at global route", "256", "", "", "12_top_tree_and_grid.rst"
   "top", "scratch: ec93027 flow, routed head's views", "ec93027", "clock tree and repair, global route without repair, on the 182d9eb placement", "+5.4 after the tree; -204.0 at global route (line_done to a bank-0 buffer macro, long unrepaired wires)", "-20,614", "+1.0 after the tree, 13,987 hold buffers (8.65%); core_clk registers 515.8 to 661.4 ps at global route", "291", "", "54.2% of the core", "12_top_tree_and_grid.rst"
   "top", "rtl-check fix, synthesized and scan-swapped netlist", "work tree on 5937efa", "synthesis; sign-off rtl check", "", "", "", "", "", "55,523 cells; rtl 6 of 6, 0 of 13,920 registers differ", "13_top_rtl_check.rst"
   "head", "base, eco, eco2 rebuilt on the assertion guards; sign-off", "1801513 RTL, signed on 9e0145e", "whole sign-off run, SIGNOFF PASS", "setup +87.5; hold +0.9 (FF), +7.3 shift SS", "0", "6,692 hold buffers, 6.33%", "0", "0 router violations; DRC 0 in the deck's windows", "39,270 cells synthesized; 69.1% of the core routed", "08_head_routed_signoff.rst"
   "top", "base, regfile grid", "5937efa", "clock tree and repair", "+11.0", "0", "+1.2 (FF), 14,053 hold buffers", "", "", "registers 487.1 to 562.3 ps at the tree", "14_top_routed_grid.rst"
   "top", "base, regfile grid", "5937efa", "global route without repair", "-292.0 (line_done to a bank-0 buffer macro)", "-13,553", "-122.5 (FF)", "310", "", "core_clk registers 515.5 to 685.7 ps", "14_top_routed_grid.rst"
   "top", "base, regfile grid", "5937efa", "detailed route (10 threads, 2 h 41 min), finish and GDS, no repair since the tree", "-259.8 (flow's extraction)", "-41,231", "-99.2 (FF, port mc0_rsp_data[93])", "310 at global route, cleared", "0 router violations", "8.68% hold buffers, 54.2% of the core", "14_top_routed_grid.rst"
   "top", "base, heads' pins on the port's net (tree 1)", "14b9648 (RTL of 9e0145e)", "clock tree and repair", "+2.8", "", "+1.6, 14,185 hold buffers", "", "", "registers 486.5 to 591.3 ps at the tree", "15_top_tree_heads_off.rst"
   "top", "base, tree 1", "14b9648", "global route with clock split, repair_design and setup repair; hold repair stopped after 30 endpoints", "-206.2 after repair_design, +2.0 after setup repair (global-route parasitics)", "-13,862.9 to 0", "-48.7 (1,093 endpoints, not repaired)", "330 after 10 iterations", "", "core_clk registers 512.2 to 605.8 ps before repair", "15_top_tree_heads_off.rst"
   "top", "scratch: tree 1 without the clock split", "14b9648 and CLOCK_SPLIT_SPAN = 0", "global route, no repair", "", "", "", "", "", "core_clk registers 512.8 to 608.9 ps", "15_top_tree_heads_off.rst"
   "top", "base, tree 2 (SRAM clock buffers, repeaters at the port)", "1ad8d25", "clock tree and repair", "+19.2", "0", "+1.6, 12,691 hold buffers", "", "", "registers 472.3 to 524.3 ps at the tree", "15_top_tree_heads_off.rst"
   "top", "base, tree 2", "1ad8d25", "global route with clock split, repair_design and setup repair", "-175.3 after repair_design, +4.4 after setup repair (global-route parasitics)", "-10,892.9 to 0", "not repaired at this stage", "38 after 10 iterations", "", "core_clk registers 498.1 to 596.9 ps before repair", "15_top_tree_heads_off.rst"
   "top", "base, tree 2, clock buffers moved to their loads", "239a477", "detailed route (12 threads, 7,861 s) and final report; database lost with its build folder", "-63.0 (flow's extraction)", "-2,248.5", "12,679 hold buffers, 7.87% (global route)", "", "0 router violations after 9 iterations", "54.2% of the core; core_clk registers 499.5 to 557.8 ps at global route", "16_top_routed_eco_signoff.rst"
   "top", "eco", "239a477 and the round's net rename", "sign-off extraction of base (538 s; its check failed on 4 port-buffer nets), ECO round started, not finished", "", "", "", "", "", "", "16_top_routed_eco_signoff.rst"
   "head", "base, eco, eco2 rebuilt from an empty build folder; sign-off", "09a0185", "whole sign-off run, SIGNOFF PASS", "setup +87.5; hold +0.9 (FF)", "0", "6,692 hold buffers, 6.33%", "0", "0 router violations", "69.1% of the core routed", "16_top_routed_eco_signoff.rst"
   "top", "base on the head's clock-tree views", "09a0185", "clock tree and repair", "+40.3", "0", "+1.3, 12,558 hold buffers", "", "", "registers 507.2 to 575.2 ps at the tree", "16_top_routed_eco_signoff.rst"
   "top", "base on the head's clock-tree views", "09a0185", "global route with repair_design and setup repair", "+1.3 after setup repair (global-route parasitics)", "0", "-38.9 (1,205 endpoints, not repaired at this stage)", "163 after 10 iterations", "", "core_clk registers 549.1 to 642.5 ps", "16_top_routed_eco_signoff.rst"
   "top", "base on the head's clock-tree views", "09a0185", "clock move, detailed route (12 threads, 78 min), final report", "-102.4 (flow's extraction)", "-13,616.5", "-36.3 (930 endpoints)", "163 at global route, cleared", "0 router violations after 27 iterations", "core_clk registers 549.1 to 641.7 ps after the move", "16_top_routed_eco_signoff.rst"
   "head", "base, eco, eco2 rebuilt from an empty build folder; sign-off", "cb21c30", "whole sign-off run, SIGNOFF PASS", "setup +87.5; hold +0.9 (FF)", "0", "6,692 hold buffers, 6.33%", "0", "0 router violations", "69.1% of the core routed", "17_top_chain_swap_pass_signoff.rst"
   "top", "base on the head's clock-tree views, rebuilt", "cb21c30", "synthesis to final report (6 threads to global route, 12 after)", "-102.4 (flow's extraction)", "-13,616.5", "-36.3 (930 endpoints)", "163 at global route, cleared", "0 router violations after 27 iterations", "same as 09a0185 at every stage", "17_top_chain_swap_pass_signoff.rst"
   "top", "eco, with the swap pass", "cb21c30", "ECO round (no clone; swaps on the routed extraction), final report, GDS", "-79.6 before the swaps, +0.4 after (functional SDC, the round's extraction); -29.1 in the flow's report (3 endpoints)", "-32.4 (flow's report)", "-0.9 in the round; -32.7 in the flow's report (13 endpoints); 1,889 hold buffers", "", "0 router violations; M7 check passed", "91,674 standard cells", "17_top_chain_swap_pass_signoff.rst"
   "top", "base, chains by clock gate, six core_clk chains", "24cec1a", "detailed placement", "", "", "", "", "", "14,050 scan flops in chains of 2,327 to 2,328; 92 links across clock groups (4,786 by location)", "20_top_scan_by_clock_gate.rst"
   "top", "base, chains by clock gate, signed head views", "24cec1a", "clock tree and repair", "+20.1", "0", "+1.7, 11,721 hold buffers (7.35%, estimate), 227 in the scan-link pass", "", "", "registers 452.6 to 521.1 ps at the tree", "20_top_scan_by_clock_gate.rst"
   "head", "base and units (every module kept); sign-off size", "b1b507f (head RTL of 1801513)", "synthesis", "", "", "", "", "", "39,270 cells synthesized (36,275 without buffers and ties); 40,623 by unit", "21_top_size_by_unit.rst"
   "top", "base and units (every module kept); sign-off size", "b1b507f (RTL of 5f43c21)", "synthesis", "", "", "", "", "", "64,452 cells synthesized (58,323 without buffers and ties, over 54,000); 65,042 by unit; 9,327 um2", "21_top_size_by_unit.rst"
   "top", "scratch: base and units of cb21c30", "cb21c30, script of b1b507f", "synthesis", "", "", "", "", "", "55,505 cells synthesized (49,868); 60,560 by unit; 8,226 um2", "21_top_size_by_unit.rst"
   "top", "eco of cb21c30 with the shift constraints of 48050ba", "652f449", "sign-off constraint checks (sdc, constrained, exceptions pass); ECO round cut after its shift hold pass, not legalized or routed", "-29.1 functional before and after the pass", "-32.4 before and after", "shift -131.7 (SS, 5 scan outputs) and removal -17.4 before the pass, +1.1 after (estimate); 11 hold buffers, 1.12 um2", "", "", "", "23_shift_mode_classes.rst"
   "head, top", "eco2; eco (hand-off, model check, skew schedule)", "cb21c30 builds, scripts of c0bc073", "hand-off views and SDC, timing models against timing, skew schedule", "model setup and hold arcs within 0.01 ps; outputs up to 22.6 ps early", "", "", "", "", "no scheduled sink; core_clk 464.2 to 635.5 ps flat", "24_handoff_model_skew.rst"
   "top", "base on the signed head's views, locked outline, single M7 stripes, chains by clock gate, shared spare line", "41196c8", "synthesis, floorplan with the grid's DRC, placement (10 threads)", "", "", "", "", "grid alone: 0 markers in 258 rules", "58,882 cells, 52,850 in the size check; 53% of the 126,689 um2 core at the start", "22_top_rebuild_signed_views.rst"
   "top", "same", "41196c8", "clock tree and repair", "-6.8", "", "+1.3, 5,948 hold buffers (5,636 functional, 312 scan links)", "", "", "registers 468.0 to 533.9 ps, heads' registers 439.8 to 499.4 ps at the tree", "22_top_rebuild_signed_views.rst"
   "top", "same", "41196c8", "global route with repair_design and setup repair; not routed further", "-192.8 before repair, +2.6 after (global-route parasitics)", "-29,612.1 to 0", "not repaired here", "351 (M6 155, M4 81, M2 76, M3 34)", "", "core_clk registers 498.8 to 726.3 ps on the global routes (the S2M dispatch's gated beat clocks)", "22_top_rebuild_signed_views.rst"
   "top", "same tree, clock nets routed alone first and their routes kept (scratch build folder)", "41196c8 netlist, 2db6ce4 flow", "global route with repair_design and setup repair; not routed further", "+0.5 after repair (global-route parasitics)", "", "not repaired here", "338 (M6 127, M2 94, M4 72, M3 36) before the clock nets take their own routes", "", "registers 504.3 to 670.3 ps on the route of every net, 488.9 to 550.4 ps with the clock nets' own routes", "25_clock_routes_first_and_link_order.rst"
   "head", "base and eco rounds, link-side order change", "bde7491", "whole sign-off run, SIGNOFF FAIL (24 passed)", "+86.4", "", "-0.5 (FF, 3 scan links)", "0", "routing check passes", "die 11,981 um2 (limit 11,960)", "25_clock_routes_first_and_link_order.rst"
   "top", "bench phases same_set_back_to_back, short_head_resets, snoops_after_head_reset", "186030d RTL", "sign-off function checks (-j 3)", "", "", "", "", "", "mutants top 26 of 30 and 19 of 20, head 28 of 30 and 18 of 20; FIGURE same_set_accepts_per_kcycle 214", "26_same_set_and_short_head_resets.rst"
   "top", "base, RTL of row T12 on the head signed at 0cd76cc", "f2fde2f", "clock tree, stopped (DPL-0036, 286 hold buffers unplaced)", "+69.7 before repair", "", "-110.7 before repair, 12,555 hold buffers", "", "", "", "27_top_tree_stage_memory_controller_hold.rst"
   "top", "same, far clock buffers moved", "1a8c5a1", "global route, stopped after repair_design (DPL-0036, 39 cells)", "-69.6 after the tree", "-76.3 after the tree", "+1.9 after the tree, 12,819 hold buffers", "2,326 (M6 683, M4 555, M5 342, M3 339)", "", "registers 481.1 to 540.7 ps on the clock nets' own routes", "27_top_tree_stage_memory_controller_hold.rst"
   "top", "same, HB delay cells in the functional hold pass", "94eb767", "clock tree", "-3.3", "-4.8", "+0.4, 4,878 hold cells (4,635 HB4xp67)", "", "", "", "27_top_tree_stage_memory_controller_hold.rst"
   "top", "same", "94eb767", "global route with repair_design and setup repair", "-148.8 after repair_design, +1.9 after setup repair (global-route parasitics)", "0 after repair", "not repaired here", "274 (M6 107, M4 58, M2 48, M5 46)", "", "core_clk registers 485.3 to 544.9 ps on the clock nets' own routes, 485.3 to 537.3 ps after the move before detailed routing", "27_top_tree_stage_memory_controller_hold.rst"
   "top", "same", "94eb767", "detailed route, fill and final report (14 threads, 60 min of routing)", "-92.59 (flow's final report, own extraction)", "-8,411.06", "-23.55 (scan inputs into functional D pins)", "", "0 router violations; reserved M7 tracks empty", "1,560,389 um of wire", "27_top_tree_stage_memory_controller_hold.rst"
   "top", "RTL of f619c75 with the merged bench", "546ddbb", "sign-off function checks (-j 3)", "", "", "", "", "", "mutants 27 of 30 and 19 of 20; FIGURE evicting_lines_per_kcycle 912, evicting_read_beats_per_kcycle 671, snooping_lines_per_kcycle 999", "28_err_beats_core_reset_control.rst"
   "head", "eco2, first rebuild on f619c75", "872a751", "whole sign-off run, SIGNOFF FAIL (26 passed)", "-3.5 (79 link inputs)", "-83.5", "", "", "slew: 14 pins up to 334 ps", "", "28_err_beats_core_reset_control.rst"
   "top", "base, on the head's previous views", "e49e755", "global route, stopped in repair_design (EST-0104)", "-7.0 after the tree", "", "+1.9 after the tree, 2,235 hold buffers", "", "", "core_clk registers 484.8 to 579.6 ps on the clock nets' own routes", "28_err_beats_core_reset_control.rst"
   "top", "base, on the views of the head's first rebuild", "872a751", "global route with repair_design and setup repair", "-4.6 after the tree, +4.2 after repair (global-route parasitics)", "", "+1.9 after the tree, 2,301 hold buffers", "282 (M4 117, M6 100, M2 53)", "", "core_clk registers 491.5 to 540.2 ps on the clock nets' own routes", "28_err_beats_core_reset_control.rst"
   "head", "eco2, second rebuild, capture flops after the mean", "c5c0a3a", "whole sign-off run, SIGNOFF PASS (28 checks)", "+14.3", "0", "+1.1 (FF), 7.65% hold buffers", "0", "0 (DRC windows)", "7,993 um2 of cells in 11,955 die", "28_err_beats_core_reset_control.rst"
   "top", "base, on the signed head's views", "907e0d5 flow", "global route", "+0.5 after repair (global-route parasitics)", "0", "+2.02 after the tree, 2,257 hold buffers", "195 gcells after 10 iterations", "", "core_clk registers 500.0 to 542.0 ps on the clock nets' own routes", "29_top_on_signed_head.rst"
   "top", "base, on the signed head's views", "907e0d5 flow (2373185)", "detailed route, final report and GDS", "-94.07 (flow's extraction)", "-11,491.66", "", "", "0 router violations (62 min, 14 threads)", "1,590,843 um of wire", "29_top_on_signed_head.rst"
   "top", "eco", "6ac4bab", "ECO round 1, whole sign-off run at faa10e0, SIGNOFF FAIL", "setup -1.4 (SS, 1 endpoint)", "", "met at every corner, both modes; 618 + 86 ECO hold buffers", "", "11 M3.S.6 markers; lvs 1,341 opens, 12 shorts", "4.06% hold buffers, 54.4% of the core", "29_top_on_signed_head.rst"
   "top", "base, rebuilt from synthesis on the signed head's LEF", "a618ddf", "global route", "-8.02 after the tree, +11.55 after repair (global-route parasitics)", "-13.44 after the tree", "+0.59 after the tree, 2,219 hold buffers", "310 gcells after 10 iterations (M4 134, M6 88, M2 65)", "", "core_clk registers 493.7 to 548.8 ps on the clock nets' own routes", "30_top_rebuilt_from_synthesis.rst"
   "top", "base, rebuilt from synthesis", "a618ddf", "detailed route, final report and GDS; macros and lvs checks alone", "-118.39 (flow's extraction)", "-11,060.88", "", "", "0 router violations (68 min, 14 threads); macros and lvs pass", "1,580,677 um of wire", "30_top_rebuilt_from_synthesis.rst"
   "top", "eco, first attempt", "ce0acd8", "ECO round stopped: DRT-1231 in its incremental route, then every net routed again (55 min) to 5,570 violations; not reported or signed", "-1,718.6 (the round's own extraction)", "-250,475.9", "+6.3; 54 + 124 ECO hold buffers", "", "5,570 router violations", "691 ECO slew buffers; 802 pins over the slew limit", "30_top_rebuilt_from_synthesis.rst"
   "top", "eco, second attempt", "a247abd", "ECO round stopped: DRT-1231 on the same pin, its flop's 5 nets routed again, route stalled at 2,027 violations; not reported or signed", "-312.8, -213.2 after four swap passes (the round's own extraction)", "-803.7 after the swaps", "+5.3; 54 + 122 ECO hold buffers", "", "2,027 router violations", "196 ECO slew buffers; 277 pins over the slew limit", "30_top_rebuilt_from_synthesis.rst"
   "top", "eco, third attempt, routed in sessions of its own", "8db1e1e", "ECO round, detailed route started again once after DRT-1231 (1,854 nets clean in 23 min), swaps, final report and GDS", "-34.06 (flow's report, 16 endpoints); -312.8, then -14.7 after one swap pass (the round's own extraction)", "-170.72", "+3.31; 54 + 122 ECO hold buffers", "", "0 router violations", "196 ECO slew buffers; 289 pins over the slew limit; 1,584,532 um of wire", "31_top_eco_round_in_two_sessions.rst"
   "top", "eco, sign-off", "bd70de8", "whole sign-off run, SIGNOFF FAIL (27 passed; drc and electrical failed on pending rows with nothing left under them, slack open)", "-34.1 (SS, 16 endpoints)", "-170.7", "met at every corner, both modes", "", "drc, lvs, macros and routing pass", "283 pins over the slew limit at SS", "31_top_eco_round_in_two_sessions.rst"
   "top", "eco, sign-off again with the stale pending rows removed", "267727a", "whole sign-off run, SIGNOFF OPEN (28 passed; slack and electrical open)", "-34.1 (SS, 16 endpoints)", "-170.7", "+4.1, met at every corner, both modes", "", "drc, lvs, macros and routing pass", "283 pins over the slew limit at SS; 142.6 mW", "31_top_eco_round_in_two_sessions.rst"
   "top", "eco2", "8db1e1e", "second ECO round, stopped in repair_design (ORD-2018)", "-34.1 (sign-off's extraction of eco)", "-170.7", "+4.1", "", "", "", "31_top_eco_round_in_two_sessions.rst"
   "top", "eco2y (scratch)", "f873302", "both repair sessions of a second round on eco of 8db1e1e, not routed", "setup repair on 1 endpoint (estimates)", "", "11 ECO hold buffers", "", "", "78 repeaters, 2 slew buffers; 188 nets to route", "32_top_eco_shift_session_repeaters.rst"
   "top", "eco, rebuilt round", "63531b0", "ECO round on base: shift session, functional session, detailed route stopped with DRT-1231 as its third pass began (three attempts); not reported or signed", "+5.26 after setup repair (estimates)", "", "54 shift + 123 ECO hold buffers", "", "1,046 after two passes", "145 repeaters, 100 slew buffers; 1,904 nets to route", "32_top_eco_shift_session_repeaters.rst"
   "top", "eco, rebuilt round, route in two calls", "5b304b1", "detailed route ended after 2 + 2 passes with 2,092 violations; stopped by hand", "-196.7 on its own extraction, +2.9 after one swap pass (layout with violations)", "-4,776.7", "", "", "2,092 router violations", "82 pins over the slew limit", "32_top_eco_shift_session_repeaters.rst"

The top run of commit 1b1066c reached detailed placement only after its rows
under the head channels were removed from the database by hand, because their
end caps stopped the detailed placer (DPL-0033). The flow now removes those rows
before tap insertion (``flow/scripts/top_tapcell.tcl``), so its figures are not
yet rebuilt from committed files alone. Paths through a head are left out of its
slack because the head views it used came from a head without a clock tree,
whose timing model gave each head pin 1.6 to 3.4 ns of clock insertion. Its
worst own path runs from ``u_mc_port1.response_valid`` through about 20 logic
levels and 5 repeaters to the write data of a bank-1 buffer macro, which needs
another pipeline stage in the RTL.

A clean rerun of ``make top-place`` on the flow files of commit 00b90fd, with
no hand edit, reached detailed placement: the channel rows are now removed
before tap insertion and the detailed placer no longer stops. Our floorplan
check then passed 21 of 22 items and failed ``macro_legal``: the four write
buffer macros stand 0.018 um past the core's top edge (core top at y = 270.270
um, macro tops at 270.288 um), because their placement snaps the flush position
upward. The macro placement must round that position down. The rerun's slack
(WNS -1,325.7 ps, TNS -1,518,765 ps in the flow's report) again includes the
paths through heads whose views have no clock tree, so it says nothing of the
top's own paths.
