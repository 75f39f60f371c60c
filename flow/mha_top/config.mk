# mha_top on ASAP7, read by OpenROAD-flow-scripts

CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(realpath $(CONFIG_DIR)../..)
TOP_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = mha_top
export DESIGN_NICKNAME = mha_top
export PLATFORM = asap7

# Macro views
HEAD_VIEWS ?= $(PROJECT_ROOT)/build/views/mha_head
MACRO_NAMES = fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
                         $(HEAD_VIEWS)/mha_head.lef
SRAM_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(HEAD_VIEWS)/mha_head_slow.lib

# Synthesis
# The SRAM and head Liberty views stand in for their RTL here. The head is left out of
# the sources because a black box made from its RTL keeps CREDIT_DEPTH, which OpenROAD
# does not accept on a macro.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/mem/mha_*.sv))
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC

# Constraints
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/mha_top_flow.sdc

# Timing corners
# Every repair works at both corners, with the macros' views in each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(HEAD_VIEWS)/mha_head_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(HEAD_VIEWS)/mha_head_fast.lib

# Floorplan
# The outline that 52% starting utilization gave the frozen RTL (commit cb21c30), held
# fixed since: later RTL changes are placed inside it and raise the utilization instead.
export DIE_AREA = 0 0 452.511 283.629
export CORE_AREA = 1.08 1.08 451.386 282.42
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/head_scan_swap.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export IO_CONSTRAINTS = $(TOP_SCRIPTS)/top_pins.tcl

# The 4 um strip under the heads must hold about 700 port buffers a head, so rows
# come within 0.5 um of a macro's top and bottom edges.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.5
export TAPCELL_TCL = $(TOP_SCRIPTS)/top_tapcell.tcl
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.55
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# The top's flops are stitched into scan_in/scan_out 16 to 21 (core_clk) and 22 (cfg_clk)
# after global placement, by clock gate first and location second (SCAN_ORDER), so that
# few links join two gated clocks and need hold buffers. Six core_clk chains keep each
# within the heads' longest chain (2,940 flops) with room for about 3,600 more flops.
# Port and repair buffers come without supply connections.
export SCAN_CHAINS = core_clk {16 17 18 19 20 21} cfg_clk {22}
export SCAN_ORDER = clock_gate
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan_chains.tcl
export POST_RESIZE_TCL = $(TOP_SCRIPTS)/top_connect.tcl

# Clock tree
# A BUFx12 tree in SLVT, like the head's. Timing repair waits for POST_CTS_TCL, which
# hangs the SRAM clock pins on the register tree and reads the SDC again once the tree
# exists. Functional paths get FUNCTIONAL_HOLD_MARGIN there, and the scan links only
# HOLD_SLACK_MARGIN.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)
# Clock gates whose registers' mean lies more than GATE_BALANCE_TOLERANCE ps from the
# free tree's get delay buffers or move up the tree by at most MAX_GATE_MOVE um. The
# heads' core_clk pins are off the tree while it is built; each then hangs on an early
# net of it through CLOCK_ROOT_CELL repeaters every CLOCK_REPEATER_DISTANCE um, and
# delay buffers in front of the pin bring the heads' registers to the top's mean
# arrival, with the pin at most HEAD_PIN_LATENCY_LIMIT ps after the root (the plan
# allows 300 ps; routed, the pins of run record 29 came 6.7 and 10.4 ps later than
# their estimate of 295, so the estimate aims 12 ps below the plan). A move adds an unbuffered wire at CLOCK_WIRE_DELAY ps per um,
# which routed clock wires exceed beyond about 30 um. Delay buffers at the cfg_clk root
# bring its registers to core_clk's mean, for hold in shift.
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_SL
export CLOCK_ROOT_CELL = BUFx12_ASAP7_75t_SL
export CLOCK_REPEATER_DISTANCE = 60
export GATE_BALANCE_TOLERANCE = 12
export MAX_GATE_MOVE = 30
export CLOCK_WIRE_DELAY = 0.55
export TOP_HEAD_VIEWS = $(HEAD_VIEWS)
export HEAD_PIN_LATENCY_LIMIT = 288
export FUNCTIONAL_HOLD_MARGIN = 15
export HOLD_SLACK_MARGIN = 2
export SETUP_SLACK_MARGIN = 0
# Clock nets that span more than CLOCK_SPLIT_SPAN um get buffers once the tree is
# built, before its balance (top_clock_split.tcl); 0 leaves the tree as the clock tree stage built it. On the tree
# of commit 5937efa two nets spanned more than 120 um, both inside the S2M dispatch's
# gated beat clocks (226 and 138 um), and the next longest were the tree builder's own
# delay chains (117 and 107 um).
export CLOCK_SPLIT_SPAN = 120
# Clock nets keep to M5 and above. On M4 and below they shared the crowded layers with
# the data, and some leaf nets took detours of 60 um or more past their sinks. Note that
# the global router applies this range only to nets that drive clock buffers: the last
# net in front of the registers and SRAM pins routes on the signal layers, mostly M2 and
# M3. The global-route stage routes the clock nets alone first and keeps those routes
# for them (top_clock_route.tcl). Routed among the signals, the
# clock nets of 41196c8 took detours around the congested middle of the strip, where M6
# is their only horizontal layer, and the registers spread from 498.8 to 726.3 ps,
# against 488.2 to 554.4 ps for the same tree on its own routes (run record 25). On the
# top of cb21c30 the routed clock timed within -20 to +12 ps of the global route's
# estimate at every register.
export MIN_CLK_ROUTING_LAYER = M5
# The same ranges for the session that routes the clock nets alone
export CLOCK_ROUTE_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export SIGNAL_ROUTE_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Global route
# The kit has no antenna rules, so the antenna repair after global routing finds nothing.
# With overflow left it also drops the global routes, and the stage then stops on the
# next parasitics estimate (EST-0005), so it is skipped.
export SKIP_ANTENNA_REPAIR = 1
# With the tree and its hold buffers, the router's extra iterations left 198, 21 and 5
# gcells over after 10, 20 and 30 of them, one or two tracks each and mostly at two
# spots (above head 2's core ports and under the regfile row), while each iteration
# took longer, 4 to 6 minutes past the 30th. The route stops after 10 and leaves the
# rest to the detailed router, whose own violation count is the check. The flow's
# incremental routes take 5 iterations and leave the overflow they find.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export GLOBAL_ROUTE_INCREMENTAL_ARGS = -congestion_iterations 5 -allow_congestion
# Slew, capacitance and setup are repaired here on the global routes, and hold on the
# routed database (top_grt_pre.tcl says why). On the routed top
# of commit 5937efa, which left them to the routed database, setup read -292.0 ps at
# global route on the write data into the buffer macros: a 128 um net at the regfile
# row that the router laid 184 um on M2 (with 85 um on M3) took 359 ps, where placement
# had estimated the platform's average layer and found the path met (+85.1 ps).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_post.tcl

# Detailed route
# The router has no rule for the reserved M7 tracks beyond the track grid, so the stage
# fails when a signal wire comes near one.
export POST_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/top_m7_check.tcl

# Clock buffers whose loads see more than CLOCK_MOVE_SLEW ps at the slow corner and lie
# more than CLOCK_MOVE_DISTANCE um away move to their loads, in the tree stage on
# placement parasitics and again here on global routes, and the heads' head_clk pins get
# a buffer at their port (top_clock_move.tcl). 60 ps at the slow corner keeps a clock pin
# under the sign-off's 60 ps at typical.
export PRE_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/top_clock_move.tcl
export CLOCK_MOVE_SLEW = 60
export CLOCK_MOVE_DISTANCE = 10
export POST_FILLCELL_TCL = $(TOP_SCRIPTS)/top_connect.tcl

# Finishing
# The fakeram and fakeregfile GDS are empty stubs.
export ADDITIONAL_GDS = $(HEAD_VIEWS)/mha_head.gds
export GDS_ALLOW_EMPTY = fake.*

# ECO rounds
# Hold is repaired to TOP_ECO_HOLD_MARGIN ps. The heads' timing views read the worst path
# from a head's output into the top 5.7 ps better than flat timing with both sides'
# parasitics does at FF (-1.0 against -6.7 ps on the routed top of cb21c30, run
# record 19), so the margin covers that difference.
export TOP_ECO_HOLD_MARGIN = 8
# Setup is repaired to TOP_ECO_SETUP_MARGIN ps: the round of 6ac4bab read +0.9 ps on its
# own extraction and -1.4 ps in sign-off (run record 29).
export TOP_ECO_SETUP_MARGIN = 5
# Slew and capacitance are repaired with TOP_ECO_ELECTRICAL_MARGIN percent to spare, for
# the nets that the round routes again (top_eco.tcl). With 20%, on the top of a618ddf, the
# round took 691 buffers against 237 in run record 29, and its route stopped with DRT-1231
# (run record 30), so it is 0 again.
export TOP_ECO_ELECTRICAL_MARGIN = 0
