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
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(MHA_SCRIPTS)/head_scan_swap.tcl
export TAPCELL_TCL = $(MHA_SCRIPTS)/head_tapcell.tcl
export PDN_TCL = $(MHA_SCRIPTS)/head_pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(MHA_SCRIPTS)/head_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M3
export PLACE_DENSITY = 0.66

# Clock tree and later stages
export HOLD_SLACK_MARGIN = 15
