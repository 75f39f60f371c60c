# Peshawar-MHA build and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
NUM_CORES ?= 8
SIGNOFF ?= signoff
# Extra arguments of the whole sign-off runs in make signoff, such as --record or -j 8.
SIGNOFF_ARGS ?=

export FLOW_HOME

include flow/head.mk
include flow/top.mk
include murphi/model.mk

.PHONY: help ci bench early-head early-top signoff signoff-head signoff-top views cells-by-unit

help:
	@echo "make ci            what continuous integration runs"
	@echo "make bench         design and testbench checks of the sign-off on the RTL"
	@echo "make model         Murphi protocol models (outside CI)"
	@echo "make head-place    mha_head through detailed placement"
	@echo "make top-place     mha_top through detailed placement"
	@echo "make views         hand-off views of every level"
	@echo "make cells-by-unit synthesized cells of each level by unit, into runs/cells_by_unit.txt"
	@echo "make signoff       every level to GDS, then the sign-off and our own checks (hours)"

# testbench on the RTL
bench:
	$(SIGNOFF) run signoff/mha_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# constraints and taps before routing
early-head: head-gpl
	$(SIGNOFF) run signoff/mha_head.toml --early $(HEAD_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early_head

early-top: top-synth
	$(SIGNOFF) run signoff/mha_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early_top

# hand-off views
views: head-views top-views

# Synthesized cells by unit
# The flow's synthesis flattens each level, so each is synthesized once more with the same
# settings and every module kept. A size check that fails still leaves its figures in its
# report, which the script reads, so its exit code is not used here.
UNITS_WORK = build/units
UNITS_SYNTH = SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

cells-by-unit: head-synth top-synth
	$(HEAD_ORFS) WORK_HOME=$(UNITS_WORK)/mha_head $(UNITS_SYNTH) clean_synth
	$(HEAD_ORFS) WORK_HOME=$(UNITS_WORK)/mha_head $(UNITS_SYNTH) do-yosys-canonicalize
	$(HEAD_ORFS) WORK_HOME=$(UNITS_WORK)/mha_head $(UNITS_SYNTH) do-yosys
	$(TOP_ORFS_BUILD) WORK_HOME=$(UNITS_WORK)/mha_top $(UNITS_SYNTH) clean_synth
	$(TOP_ORFS_BUILD) WORK_HOME=$(UNITS_WORK)/mha_top $(UNITS_SYNTH) do-yosys-canonicalize
	$(TOP_ORFS_BUILD) WORK_HOME=$(UNITS_WORK)/mha_top $(UNITS_SYNTH) do-yosys
	$(SIGNOFF) run signoff/mha_head.toml --only size --out $(BUILD)/signoff/size_mha_head || true
	$(SIGNOFF) run signoff/mha_top.toml --only size -D head_views=$(HEAD_VIEWS) --out $(BUILD)/signoff/size_mha_top || true
	python3 scripts/cells_by_unit.py --units $(UNITS_WORK) --flow build/flow --signoff $(BUILD)/signoff \
	  mha_head mha_top > runs/cells_by_unit.txt.new
	mv runs/cells_by_unit.txt.new runs/cells_by_unit.txt

# Every level from a clean checkout to GDS, then the sign-off command and our own checks.
# Each check runs even when an earlier one fails, and the target fails if any did.
HEAD_CHECKS = \
  "$(SIGNOFF) run signoff/mha_head.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mha_head" \
  "env LEVEL=mha_head ODB=$(HEAD_SIGNED)/6_final.odb CONFIG=flow/mha_head/config.mk CHAINS=$(HEAD_WORK)/reports/asap7/mha_head/$(HEAD_VARIANT)/scan_chains.txt openroad -exit -no_init scripts/check_floorplan.tcl" \
  "env LEVEL=mha_head ODB=$(HEAD_SIGNED)/6_final.odb SPEF=$(HEAD_SIGNED)/6_final.spef openroad -exit -no_init scripts/check_tree.tcl" \
  "env LEVEL=mha_head ODB=$(HEAD_SIGNED)/6_final.odb openroad -exit -no_init scripts/check_cells.tcl" \
  "env HEAD_NETLIST=$(HEAD_SIGNED)/6_final.v bash scripts/shift_sim.sh head" \
  "bash scripts/reset_x_check.sh"

signoff: signoff-head signoff-top

signoff-head: head-views head-route-report
	@failed=0; for check in $(HEAD_CHECKS); do echo "== $$check"; $$check || failed=$$((failed + 1)); done; \
	  echo "signoff-head: $$failed checks failed"; [ $$failed -eq 0 ]

TOP_CHECKS = \
  "$(SIGNOFF) run signoff/mha_top.toml -D variant=$(TOP_SIGNED_VARIANT) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mha_top" \
  "env LEVEL=mha_top ODB=$(TOP_SIGNED)/6_final.odb CONFIG=flow/mha_top/config.mk CHAINS=$(TOP_WORK)/reports/asap7/mha_top/base/scan_chains.txt HEAD_CHAINS=$(HEAD_REPORTS)/scan_chains.txt openroad -exit -no_init scripts/check_floorplan.tcl" \
  "env HEAD_NETLIST=$(HEAD_SIGNED)/6_final.v TOP_NETLIST=$(TOP_SIGNED)/6_final.v bash scripts/shift_sim.sh top" \
  "env LEVEL=mha_top NETLIST=$(TOP_SIGNED)/6_final.v HEAD_LIB=$(HEAD_VIEWS)/mha_head_fast.lib sta -no_init -exit scripts/shift_exceptions.tcl" \
  "env LEVEL=mha_top ODB=$(TOP_SIGNED)/6_final.odb openroad -exit -no_init scripts/check_cells.tcl" \
  "env $(TOP_FLAT) LEVEL=mha_top sta -no_init -exit scripts/check_tree.tcl" \
  $(foreach mode,func shift,$(foreach corner,slow typical fast, \
    "env $(TOP_FLAT) MODE=$(mode) CORNER=$(corner) sta -no_init -exit scripts/flat_timing.tcl"))

# The whole hierarchy flat: each level's final netlist, and one SPEF of the top with
# the head's under each instance
FLAT_SPEF = $(BUILD)/flat/mha_top_$(TOP_SIGNED_VARIANT).spef
TOP_FLAT = TOP_NETLIST=$(TOP_SIGNED)/6_final.v HEAD_NETLIST=$(HEAD_SIGNED)/6_final.v FLAT_SPEF=$(FLAT_SPEF)

.PHONY: flat-spef
flat-spef: $(FLAT_SPEF)

$(FLAT_SPEF): $(TOP_SIGNED_STAMP) $(HEAD_SIGNED_STAMP) scripts/spef_merge.py | $(TOP_SIGNED)/6_final.gds
	mkdir -p $(@D)
	python3 scripts/spef_merge.py --top $(TOP_SIGNED)/6_final.spef --block $(HEAD_SIGNED)/6_final.spef \
	  $(foreach head,0 1 2 3,--instance u_head$(head)) --out $@.tmp
	mv $@.tmp $@

signoff-top: top-views top-route-report $(FLAT_SPEF)
	@failed=0; for check in $(TOP_CHECKS); do echo "== $$check"; $$check || failed=$$((failed + 1)); done; \
	  echo "signoff-top: $$failed checks failed"; [ $$failed -eq 0 ]

ci:
	bash scripts/ci.sh
