# mha_head, ASAP7, 800 MHz core clock

MHA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MHA_SCRIPTS = $(MHA_ROOT)/flow/scripts

export DESIGN_NAME = mha_head
export DESIGN_NICKNAME = mha_head
export PLATFORM = asap7

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(MHA_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(MHA_ROOT)/rtl/head/*.sv))
export SDC_FILE = $(MHA_ROOT)/constraints/mha_head_flow.sdc

# Libraries and corners
# LVT gives the flops and clock buffers, and SLVT is there for the critical paths.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# The stock adder map (FAx1, HAxp5) and ABC inside synth gave slow carry chains, so
# both are left out and ABC maps once, for delay, at the core_clk period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
# The floorplan hook swaps 11,557 flops for scan flops, which adds 14.5% to the
# synthesized area (5,797 to 6,647 um2). The core is sized so that the scanned
# netlist, the one placed, starts at 58%: 58 x 5,797 / 6,647 = 50.6% of synthesis.
# That outline (77.855 x 153.55 um, commit 9e0145e) is now held fixed: the link-side
# change of review row T12 gave 597 more synthesized cells, and 58% of those made a die
# of 11,981 um2, past the 11,960 um2 that the locked limits allow.
export MHA_HEAD_UTILIZATION = 58
export DIE_AREA = 0 0 77.855 153.55
export CORE_AREA = 1.08 1.08 76.775 152.47
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(MHA_SCRIPTS)/head_scan_swap.tcl
export TAPCELL_TCL = $(MHA_SCRIPTS)/head_tapcell.tcl
export PDN_TCL = $(MHA_SCRIPTS)/head_pdn.tcl

# Estimates
export LAYER_PARASITICS_FILE = $(MHA_SCRIPTS)/head_rc.tcl

# Placement
# Chains are stitched by location once global placement has placed the flops,
# core_clk on scan_in/scan_out 0 and 1, head_clk on 2 and 3.
export PRE_IO_PLACEMENT_TCL = $(MHA_SCRIPTS)/head_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M3
export PLACE_DENSITY = 0.66
export SCAN_CHAINS = core_clk {0 1} head_clk {2 3}
export POST_GLOBAL_PLACE_TCL = $(MHA_SCRIPTS)/head_scan_chains.tcl
export POST_RESIZE_TCL = $(MHA_SCRIPTS)/head_connect.tcl
export POST_DETAIL_PLACE_TCL = $(MHA_SCRIPTS)/head_connect.tcl

# Clock tree
# The SLVT BUFx12 tree reached the latest core_clk register 22 ps sooner than the LVT
# one, which core_clk's 250 ps of insertion needs.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MHA_SCRIPTS)/head_post_cts.tcl
export HEAD_TIMING_SDC = $(MHA_ROOT)/constraints/mha_head_flow.sdc
export FUNCTIONAL_HOLD_MARGIN = 5
export HOLD_SLACK_MARGIN = 2

# Routing
# The incremental global route after the stage's own repairs stopped twice on a corrupt
# edge usage at the north edge (GRT-0228, usage 65535), so those repairs are skipped and
# the hold of the scan links rests on the repair after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MHA_SCRIPTS)/head_connect.tcl
export POST_DETAIL_ROUTE_TCL = $(MHA_SCRIPTS)/head_connect.tcl
export POST_FILLCELL_TCL = $(MHA_SCRIPTS)/head_connect.tcl
