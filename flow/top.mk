# mha_top through placement, one ORFS stage at a time

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

TOP_CONFIG = flow/mha_top/config.mk
TOP_WORK = build/flow/mha_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/mha_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_SOURCES = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/mem/mha_*.sv))
TOP_SDC = constraints/mha_top_func.sdc constraints/mha_top_flow.sdc

# Head views
# Until the head is routed, its abstract and timing models come from its placed database.
HEAD_VIEWS ?= build/views/mha_head
HEAD_PLACED ?= build/flow/mha_head/results/asap7/mha_head/base/3_place.odb
HEAD_PLACED_SDC ?= $(HEAD_PLACED:.odb=.sdc)
HEAD_VIEW_FILES = $(HEAD_VIEWS)/mha_head.lef $(HEAD_VIEWS)/mha_head_slow.lib \
  $(HEAD_VIEWS)/mha_head_fast.lib $(HEAD_VIEWS)/mha_head_typical.lib

# The platform sets DONT_USE_CELLS and MAKE_TRACKS with '=', so only the command line
# can add DFFHQx4, which has no scan twin, and the M7 tracks with the reserved ones left out.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_TRACKS = $(abspath flow/scripts/top_tracks.tcl)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' MAKE_TRACKS=$(TOP_TRACKS) \
  HEAD_VIEWS=$(abspath $(HEAD_VIEWS))

.PHONY: top-head-views top-synth top-floorplan top-place top-place-report top-cts top-grt top-force
top-head-views: $(HEAD_VIEWS)/mha_head.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-place-report: runs/mha_top_placed.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, and each stage depends
# on its stamp alone, so a checkout or a touched file with the same content reruns nothing.
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOP_DONT_USE) $(NUM_CORES)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

TOP_HEAD_INPUTS = $(HEAD_PLACED) $(HEAD_PLACED_SDC) flow/scripts/top_head_views.tcl
TOP_SYNTH_INPUTS = $(TOP_SOURCES) $(TOP_SDC) $(TOP_CONFIG) $(HEAD_VIEWS)/mha_head_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_CONFIG) \
  $(HEAD_VIEW_FILES) flow/scripts/head_scan_swap.tcl flow/scripts/top_tracks.tcl \
  flow/scripts/top_macros.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl \
  flow/scripts/top_pdn_check.tcl flow/scripts/top_tapcell.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.hash $(TOP_CONFIG) flow/scripts/top_connect.tcl
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.hash $(TOP_CONFIG) $(TOP_SDC) \
  flow/scripts/top_cts_pre.tcl flow/scripts/top_cts_post.tcl
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts.hash $(TOP_CONFIG)
TOP_REPORT_INPUTS = $(TOP_STAMPS)/place.hash flow/scripts/top_place_report.tcl constraints/mha_top_func.sdc \
  scripts/placement_dump.tcl scripts/placement_png.py

$(TOP_STAMPS)/head.hash: top-force
	$(call top_stamp,$(TOP_HEAD_INPUTS))

$(TOP_STAMPS)/synth.hash: $(HEAD_VIEWS)/mha_head.lef top-force
	$(call top_stamp,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/floorplan.hash: $(TOP_RESULTS)/1_synth.odb top-force
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.hash: $(TOP_RESULTS)/2_floorplan.odb top-force
	$(call top_stamp,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/cts.hash: $(TOP_RESULTS)/3_place.odb top-force
	$(call top_stamp,$(TOP_CTS_INPUTS))

$(TOP_STAMPS)/grt.hash: $(TOP_RESULTS)/4_cts.odb top-force
	$(call top_stamp,$(TOP_GRT_INPUTS))

$(TOP_STAMPS)/report.hash: $(TOP_RESULTS)/3_place.odb top-force
	$(call top_stamp,$(TOP_REPORT_INPUTS))

# Head abstract and one timing model per corner
# Each corner gets a session of its own: with several loaded, every model gets the
# slow corner's clock-to-output and hides hold at the top.
$(HEAD_VIEWS)/mha_head.lef: $(TOP_STAMPS)/head.hash
	@mkdir -p $(HEAD_VIEWS)
	for corner in slow fast typical; do \
	  HEAD_ODB=$(HEAD_PLACED) HEAD_SDC=$(HEAD_PLACED_SDC) VIEW_CORNER=$$corner VIEW_DIR=$(HEAD_VIEWS) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/top_head_views.tcl \
	    > $(HEAD_VIEWS)/mha_head_$$corner.log 2>&1 || exit 1; \
	done

# Stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) do-grt

# Placed picture and the worst setup paths at the slow corner
# The GUI cannot save an image offscreen, so the picture is drawn by klayout from a list of
# placed instances.
runs/mha_top_placed.png: $(TOP_STAMPS)/report.hash
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_SDC=constraints/mha_top_func.sdc \
	  HEAD_VIEWS=$(HEAD_VIEWS) TOP_PATHS=runs/mha_top_place_paths.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/top_place_report.tcl \
	  > $(TOP_WORK)/place_report.log 2>&1
	ODB=$(TOP_RESULTS)/3_place.odb OUT=$(TOP_WORK)/placement.txt \
	  openroad -exit -no_init scripts/placement_dump.tcl > $(TOP_WORK)/placement_dump.log 2>&1
	klayout -zz -r scripts/placement_png.py -rd dump=$(TOP_WORK)/placement.txt -rd out=$@ -rd width=800

top-force:
