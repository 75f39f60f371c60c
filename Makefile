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

.PHONY: help ci bench early-head early-top signoff signoff-head signoff-top views cells-by-unit \
  handoff handoff-files handoff-update skew-schedule skew-fixture analyses

help:
	@echo "make ci            what continuous integration runs"
	@echo "make bench         design and testbench checks of the sign-off on the RTL"
	@echo "make model         Murphi protocol models (outside CI)"
	@echo "make head-place    mha_head through detailed placement"
	@echo "make top-place     mha_top through detailed placement"
	@echo "make views         hand-off views of every level"
	@echo "make handoff       every hand-off view of both levels into build/handoff, and the skew schedule"
	@echo "make handoff-update  the small hand-off views and the MANIFEST into handoff/"
	@echo "make cells-by-unit synthesized cells of each level by unit, into runs/cells_by_unit.txt"
	@echo "make analyses      doc/analyses.rst, the known-risk analyses of the signed top"
	@echo "make skew-fixture  tree check and skew schedule on a small generated top (outside CI)"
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
  "env SIGNOFF=$(SIGNOFF) bash scripts/signoff_pass.sh signoff/mha_head.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mha_head" \
  "env LEVEL=mha_head ODB=$(HEAD_SIGNED)/6_final.odb CONFIG=flow/mha_head/config.mk CHAINS=$(HEAD_WORK)/reports/asap7/mha_head/$(HEAD_VARIANT)/scan_chains.txt openroad -exit -no_init scripts/check_floorplan.tcl" \
  "env LEVEL=mha_head ODB=$(HEAD_SIGNED)/6_final.odb SPEF=$(HEAD_SIGNED)/6_final.spef openroad -exit -no_init scripts/check_tree.tcl" \
  "env LEVEL=mha_head ODB=$(HEAD_SIGNED)/6_final.odb openroad -exit -no_init scripts/check_cells.tcl" \
  $(foreach corner,slow fast, \
    "env LEVEL=mha_head CORNER=$(corner) MODEL=$(HEAD_VIEWS)/mha_head_$(corner).lib NETLIST=$(HEAD_SIGNED)/6_final.v \
      SPEF=$(HEAD_SIGNED)/6_final.spef sta -no_init -exit scripts/check_model.tcl") \
  "env HEAD_NETLIST=$(HEAD_SIGNED)/6_final.v bash scripts/shift_sim.sh head" \
  "env HEAD_NETLIST=$(HEAD_SIGNED)/6_final.v bash scripts/head_reset_sim.sh" \
  "bash scripts/reset_x_check.sh"

signoff: signoff-head signoff-top

# The head's hand-off views come first, since the sign-off compares them with the
# committed ones ([[rebuilt]]).
signoff-head: head-views head-route-report
	$(HANDOFF_HEAD_VIEWS)
	@failed=0; for check in $(HEAD_CHECKS); do echo "== $$check"; $$check || failed=$$((failed + 1)); done; \
	  echo "signoff-head: $$failed checks failed"; [ $$failed -eq 0 ]

TOP_CHECKS = \
  "env SIGNOFF=$(SIGNOFF) bash scripts/signoff_pass.sh signoff/mha_top.toml -D variant=$(TOP_SIGNED_VARIANT) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mha_top" \
  "env LEVEL=mha_top ODB=$(TOP_SIGNED)/6_final.odb CONFIG=flow/mha_top/config.mk CHAINS=$(TOP_WORK)/reports/asap7/mha_top/base/scan_chains.txt HEAD_CHAINS=$(HEAD_REPORTS)/scan_chains.txt openroad -exit -no_init scripts/check_floorplan.tcl" \
  "env HEAD_NETLIST=$(HEAD_SIGNED)/6_final.v TOP_NETLIST=$(TOP_SIGNED)/6_final.v bash scripts/shift_sim.sh top" \
  "env LEVEL=mha_top NETLIST=$(TOP_SIGNED)/6_final.v HEAD_LIB=$(HEAD_VIEWS)/mha_head_fast.lib sta -no_init -exit scripts/shift_exceptions.tcl" \
  "env LEVEL=mha_top ODB=$(TOP_SIGNED)/6_final.odb openroad -exit -no_init scripts/check_cells.tcl" \
  "env $(TOP_FLAT) LEVEL=mha_top sta -no_init -exit scripts/check_tree.tcl" \
  $(foreach corner,slow fast, \
    "env LEVEL=mha_top CORNER=$(corner) MODEL=$(TOP_VIEWS)/mha_top_$(corner).lib NETLIST=$(TOP_SIGNED)/6_final.v \
      SPEF=$(TOP_SIGNED)/6_final.spef HEAD_VIEWS=$(HEAD_VIEWS) sta -no_init -exit scripts/check_model.tcl") \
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

# Hand-off
# The views of both levels from their signed builds, with the constraints of both modes
# resolved on each layout. make handoff-files does the same from views that are already
# built, without their make chain, and HANDOFF_COMMIT then names the commit that built them.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_LEVELS ?= mha_head mha_top
HANDOFF_HEAD_VIEWS = \
  bash scripts/handoff.sh mha_head $(HEAD_VIEWS) $(HANDOFF_DIR) "$(notdir $(HEAD_SIGNED)) of $(HANDOFF_COMMIT)"
HANDOFF_VIEWS = $(HANDOFF_HEAD_VIEWS) && \
  bash scripts/handoff.sh mha_top $(TOP_VIEWS) $(HANDOFF_DIR) "$(TOP_SIGNED_VARIANT) of $(HANDOFF_COMMIT)" $(HEAD_VIEWS)

handoff: head-views top-views skew-schedule
	$(HANDOFF_VIEWS)

handoff-files:
	$(HANDOFF_VIEWS)

# The committed copies, which the sign-off compares with those of every make handoff
handoff-update:
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p handoff/$$level; \
	  cp $(foreach view,.lef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc,$(HANDOFF_DIR)/$$level/$${level}$(view)) \
	    handoff/$$level/; \
	done
	{ echo "# Generated by make handoff-update from the lists of scripts/handoff.sh; do not edit"; \
	  echo "# level, view, bytes, SHA-256 and the signed build"; \
	  for level in $(HANDOFF_LEVELS); do cat $(HANDOFF_DIR)/$$level/MANIFEST; done; } > handoff/MANIFEST

# Skew schedule, from the signed levels flat
# It is measured at every call, because the committed document can be newer than a build
# that it does not describe.
SKEW_REPORTS = $(BUILD)/skew
skew-schedule: $(FLAT_SPEF)
	mkdir -p $(SKEW_REPORTS)
	env $(TOP_FLAT) CORNER=slow OUT=$(SKEW_REPORTS)/slow.txt \
	  sta -no_init -exit scripts/skew_schedule.tcl > $(SKEW_REPORTS)/slow.log 2>&1
	env $(TOP_FLAT) CORNER=fast OUT=$(SKEW_REPORTS)/fast.txt SLOW_REPORT=$(SKEW_REPORTS)/slow.txt \
	  sta -no_init -exit scripts/skew_schedule.tcl > $(SKEW_REPORTS)/fast.log 2>&1
	python3 scripts/skew_schedule.py --slow $(SKEW_REPORTS)/slow.txt --fast $(SKEW_REPORTS)/fast.txt \
	  --source "the routed top ($(TOP_SIGNED_VARIANT)) and head ($(notdir $(HEAD_SIGNED))) of $(HANDOFF_COMMIT)" \
	  --out doc/skew_schedule.rst

# The tree check and the skew schedule on a small top written by tests/skew/fixture.py,
# balanced and with one macro clock early, in build/skew_fixture
skew-fixture:
	bash tests/skew/run.sh

# Known-risk analyses, from the sign-off outputs of both levels
# One openroad session a corner, on the sign-off's database, extraction and constraints
# as it read them. ANALYSES_COMMIT names the commit that built the top, and ANALYSES_NOTE
# adds a sentence on the build to the document.
ANALYSES_TOP ?= $(BUILD)/signoff/mha_top
ANALYSES_HEAD ?= $(BUILD)/signoff/mha_head
ANALYSES_HEAD_VIEWS ?= $(HEAD_VIEWS)
ANALYSES_COMMIT ?= $(shell git rev-parse --short HEAD)
ANALYSES_NOTE ?=
ANALYSES_REPORTS ?= $(BUILD)/analyses
ANALYSES_SESSION = FLOW_HOME=$(FLOW_HOME) ODB=$(ANALYSES_TOP)/layout/final.odb

analyses:
	mkdir -p $(ANALYSES_REPORTS)
	env $(ANALYSES_SESSION) CORNER=slow SPEF=$(ANALYSES_TOP)/parasitics/SS.spef \
	  SDC=$(ANALYSES_TOP)/timing/func/SS/effective.sdc HEAD_LIB=$(ANALYSES_HEAD_VIEWS)/mha_head_slow.lib \
	  OUT=$(ANALYSES_REPORTS)/slow.txt openroad -no_splash -no_init -threads 2 -exit scripts/analyses.tcl \
	  > $(ANALYSES_REPORTS)/slow.log 2>&1 || { grep -h "^FAIL\|^Error" $(ANALYSES_REPORTS)/slow.log >&2; exit 1; }
	env $(ANALYSES_SESSION) CORNER=fast SPEF=$(ANALYSES_TOP)/parasitics/FF.spef \
	  SDC=$(ANALYSES_TOP)/timing/func/FF/effective.sdc HEAD_LIB=$(ANALYSES_HEAD_VIEWS)/mha_head_fast.lib \
	  OUT=$(ANALYSES_REPORTS)/fast.txt openroad -no_splash -no_init -threads 2 -exit scripts/analyses.tcl \
	  > $(ANALYSES_REPORTS)/fast.log 2>&1 || { grep -h "^FAIL\|^Error" $(ANALYSES_REPORTS)/fast.log >&2; exit 1; }
	python3 scripts/analyses.py --slow $(ANALYSES_REPORTS)/slow.txt --fast $(ANALYSES_REPORTS)/fast.txt \
	  --top $(ANALYSES_TOP) --head $(ANALYSES_HEAD) --limits signoff/mha_top.limits.toml \
	  --commit $(ANALYSES_COMMIT) --note "$(ANALYSES_NOTE)" --out doc/analyses.rst.new
	python3 -m docutils --halt=warning doc/analyses.rst.new /dev/null
	mv doc/analyses.rst.new doc/analyses.rst

ci:
	bash scripts/ci.sh
