# Peshawar-MHA build and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
NUM_CORES ?= 8
SIGNOFF ?= signoff

export FLOW_HOME

include flow/head.mk
include flow/top.mk
include murphi/model.mk

.PHONY: help ci bench early-head early-top check-floorplan-head signoff

help:
	@echo "make ci            what continuous integration runs"
	@echo "make bench         design and testbench checks of the sign-off on the RTL"
	@echo "make model         Murphi protocol models (outside CI)"
	@echo "make head-place    mha_head through detailed placement"
	@echo "make top-place     mha_top through detailed placement"

# testbench on the RTL
bench:
	$(SIGNOFF) run signoff/mha_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# constraints and taps before routing
early-head: head-gpl
	$(SIGNOFF) run signoff/mha_head.toml --early $(HEAD_GPL_ODB) --out $(BUILD)/signoff/early_head

early-top: top-synth
	$(SIGNOFF) run signoff/mha_top.toml --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early_top

ci:
	bash scripts/ci.sh
