# mha_top to GDS and its hand-off views, one ORFS stage at a time

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

TOP_CONFIG = flow/mha_top/config.mk
TOP_WORK = build/flow/mha_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/mha_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_VIEWS ?= build/views/mha_top
TOP_SOURCES = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/mem/mha_*.sv))
TOP_SDC = constraints/mha_top_func.sdc constraints/mha_top_flow.sdc

# Head views
# The head's own flow delivers its views into HEAD_VIEWS (make head-views, or head-views-cts
# for estimates from its clock tree), and nothing here writes into that folder. Views from
# the placed head go to a folder of their own, which CI picks with HEAD_VIEWS.
HEAD_VIEWS ?= build/views/mha_head
HEAD_VIEWS_PLACED ?= build/views/mha_head_placed
HEAD_PLACED ?= build/flow/mha_head/results/asap7/mha_head/base/3_place.odb
HEAD_PLACED_SDC ?= $(HEAD_PLACED:.odb=.sdc)
HEAD_VIEW_FILES = $(HEAD_VIEWS)/mha_head.lef $(HEAD_VIEWS)/mha_head_slow.lib \
  $(HEAD_VIEWS)/mha_head_fast.lib $(HEAD_VIEWS)/mha_head_typical.lib

# The views that the top is built on, through placement, tree and routing. By default the
# signed head's; HEAD_BUILD_VIEWS=$(HEAD_VIEWS_CTS) builds the top on the estimates of the
# head's clock-tree database (make head-views-cts), so that both levels run side by side.
# The ECO round, the final report, the GDS, the top's views and the sign-off always read
# HEAD_VIEWS, the signed head's, and the ECO round repairs what they change. Such a top
# is for judging the floorplan and routing early: the estimated views give the heads
# 41 ps more core_clk insertion than the signed ones, and the top's tree followed them
# (run record 16), so the top that is signed is built on the signed views.
HEAD_VIEWS_CTS ?= build/views/mha_head_cts
HEAD_BUILD_VIEWS ?= $(HEAD_VIEWS)
HEAD_BUILD_VIEW_FILES = $(HEAD_BUILD_VIEWS)/mha_head.lef $(HEAD_BUILD_VIEWS)/mha_head_slow.lib \
  $(HEAD_BUILD_VIEWS)/mha_head_fast.lib $(HEAD_BUILD_VIEWS)/mha_head_typical.lib

# The platform sets DONT_USE_CELLS and MAKE_TRACKS with '=', so only the command line
# can add DFFHQx4, which has no scan twin, and the M7 tracks with the reserved ones left out.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_TRACKS = $(abspath flow/scripts/top_tracks.tcl)

TOP_ORFS_ANY = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' MAKE_TRACKS=$(TOP_TRACKS)
TOP_ORFS_BUILD = $(TOP_ORFS_ANY) HEAD_VIEWS=$(abspath $(HEAD_BUILD_VIEWS))
TOP_ORFS = $(TOP_ORFS_ANY) HEAD_VIEWS=$(abspath $(HEAD_VIEWS))

.PHONY: top-head-views top-synth top-floorplan top-place top-place-report top-cts top-grt \
  top-route top-final top-views top-route-report top-force
top-head-views: $(HEAD_VIEWS_PLACED)/mha_head.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-place-report: runs/mha_top_placed.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-views: $(TOP_VIEWS)/mha_top.gds
top-route-report: runs/mha_top_routed.png runs/mha_top_routed_clocks.png runs/mha_top_routed_units.png

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, and each stage depends
# on its stamp alone, so a checkout or a touched file with the same content reruns nothing.
# The second argument is a command whose output is hashed as well.
# Each make writes its own temporary file, so that two targets run side by side can
# check one stamp at once.
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOP_DONT_USE)'; cat $(1); $(if $(2),$(2);) } | sha256sum > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "$(@F) changed"; fi
endef

# The settings are arranged by stage, and a stage hashes them down to the heading of the
# next one, so that a later stage's settings rerun nothing before it.
top_settings = awk -v stop="\# $(1)" '$$0 == stop {exit} {print}' $(TOP_CONFIG)

# Synthesis sees the head as a black box, so it hashes the head's pins and not its timing.
TOP_HEAD_PINS = grep -E '^ *(pin|bus|direction) *[(:]' $(HEAD_BUILD_VIEWS)/mha_head_slow.lib

TOP_HEAD_INPUTS = $(HEAD_PLACED) $(HEAD_PLACED_SDC) flow/scripts/top_head_views.tcl
# The synthesis database carries the head LEF that it was made with, and every later stage
# reads it from there, so the head's LEF counts here as well as its pins.
TOP_SYNTH_INPUTS = $(TOP_SOURCES) $(TOP_SDC) $(HEAD_BUILD_VIEWS)/mha_head.lef
# The floorplan reads the head LEF from the synthesis database, so it follows the synthesis
# stamp, and not only the netlist: a new head LEF alone changes the database.
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.hash $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc \
  $(HEAD_BUILD_VIEW_FILES) flow/scripts/head_scan_swap.tcl flow/scripts/top_tracks.tcl \
  flow/scripts/top_macros.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl \
  flow/scripts/top_pdn_check.tcl flow/scripts/top_tapcell.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.hash flow/scripts/top_connect.tcl \
  scripts/grid_drc.sh scripts/grid_gds.py \
  flow/scripts/top_scan_chains.tcl flow/scripts/scan_stitch.tcl
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.hash $(TOP_SDC) \
  flow/scripts/top_cts_pre.tcl flow/scripts/top_cts_post.tcl flow/scripts/top_gate_balance.tcl \
  flow/scripts/top_head_balance.tcl flow/scripts/top_cfg_balance.tcl flow/scripts/top_clock_split.tcl \
  flow/scripts/top_clock_far.tcl
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts.hash flow/scripts/top_grt_pre.tcl flow/scripts/top_clock_route.tcl flow/scripts/top_clock_alone.tcl \
  flow/scripts/top_connect.tcl flow/scripts/top_clock_report.tcl flow/scripts/top_grt_post.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.hash flow/scripts/top_m7_check.tcl flow/scripts/top_connect.tcl \
  flow/scripts/top_clock_move.tcl flow/scripts/top_clock_far.tcl flow/scripts/top_clock_report.tcl
TOP_GDS_INPUTS = $(TOP_STAMPS)/final.hash $(HEAD_VIEWS)/mha_head.gds
TOP_REPORT_INPUTS = $(TOP_STAMPS)/place.hash flow/scripts/top_place_report.tcl constraints/mha_top_func.sdc \
  scripts/placement_dump.tcl scripts/placement_png.py

$(TOP_STAMPS)/head.hash: top-force
	$(call top_stamp,$(TOP_HEAD_INPUTS))

# Only the head's flow delivers its views, so a missing one stops the top here. Views from
# the placed head are made on demand.
ifeq ($(abspath $(HEAD_BUILD_VIEWS)),$(abspath $(HEAD_VIEWS_PLACED)))
$(TOP_STAMPS)/synth.hash: $(HEAD_VIEWS_PLACED)/mha_head.lef
endif
ifeq ($(abspath $(HEAD_BUILD_VIEWS)),$(abspath $(HEAD_VIEWS_CTS)))
$(TOP_STAMPS)/synth.hash: $(HEAD_VIEWS_CTS)/mha_head.lef
endif

$(TOP_STAMPS)/synth.hash: top-force
	@for view in $(HEAD_BUILD_VIEW_FILES); do \
	  [ -s $$view ] || { echo "mha_top: no head view $$view. The head's flow delivers them" \
	    "(make head-views), or pass HEAD_BUILD_VIEWS=$(HEAD_VIEWS_CTS) for estimates from the head's tree," \
	    "or HEAD_VIEWS=$(HEAD_VIEWS_PLACED) for views from the placed head." >&2; exit 1; }; \
	done
	$(call top_stamp,$(TOP_SYNTH_INPUTS),$(call top_settings,Timing corners); $(TOP_HEAD_PINS))

$(TOP_STAMPS)/floorplan.hash: $(TOP_RESULTS)/1_synth.odb top-force
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS),$(call top_settings,Placement))

$(TOP_STAMPS)/place.hash: $(TOP_RESULTS)/2_floorplan.odb top-force
	$(call top_stamp,$(TOP_PLACE_INPUTS),$(call top_settings,Clock tree))

$(TOP_STAMPS)/cts.hash: $(TOP_RESULTS)/3_place.odb top-force
	$(call top_stamp,$(TOP_CTS_INPUTS),$(call top_settings,Global route))

$(TOP_STAMPS)/grt.hash: $(TOP_RESULTS)/4_cts.odb top-force
	$(call top_stamp,$(TOP_GRT_INPUTS),$(call top_settings,Detailed route))

$(TOP_STAMPS)/route.hash: $(TOP_RESULTS)/5_1_grt.odb top-force
	$(call top_stamp,$(TOP_ROUTE_INPUTS),$(call top_settings,Finishing))

$(TOP_STAMPS)/final.hash: $(TOP_RESULTS)/5_route.odb top-force
	$(call top_stamp,$(TOP_STAMPS)/route.hash,cat $(TOP_CONFIG))

$(TOP_STAMPS)/gds.hash: $(TOP_RESULTS)/6_final.odb top-force
	@[ -s $(HEAD_VIEWS)/mha_head.gds ] || { echo "mha_top: no head GDS $(HEAD_VIEWS)/mha_head.gds." \
	  "The top's GDS needs the routed head's views (make head-views)." >&2; exit 1; }
	$(call top_stamp,$(TOP_GDS_INPUTS))

$(TOP_STAMPS)/report.hash: $(TOP_RESULTS)/3_place.odb top-force
	$(call top_stamp,$(TOP_REPORT_INPUTS))

# Placed head views
# An abstract and one timing model per corner from the placed head, for CI and for a top run
# ahead of the head's tree. Each corner gets a session of its own: with several loaded, every
# model gets the slow corner's clock-to-output and hides hold at the top.
$(HEAD_VIEWS_PLACED)/mha_head.lef: $(TOP_STAMPS)/head.hash
	@mkdir -p $(HEAD_VIEWS_PLACED)
	for corner in slow fast typical; do \
	  HEAD_ODB=$(HEAD_PLACED) HEAD_SDC=$(HEAD_PLACED_SDC) VIEW_CORNER=$$corner VIEW_DIR=$(HEAD_VIEWS_PLACED) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/top_head_views.tcl \
	    > $(HEAD_VIEWS_PLACED)/mha_head_$$corner.log 2>&1 || exit 1; \
	done

# Stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS_BUILD) clean_synth
	$(TOP_ORFS_BUILD) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS_BUILD) do-floorplan

# The kit's DRC deck runs on the grid alone first, so that a grid fault stops the top
# before placement (scripts/grid_drc.sh, M6, V6 and M7).
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash
	bash scripts/grid_drc.sh $(TOP_RESULTS)/2_4_floorplan_pdn.odb $(TOP_WORK)/grid_drc
	$(TOP_ORFS_BUILD) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS_BUILD) do-cts

# Global routing is judged on its own (overflow and slack) before the
# much longer detailed routing starts.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS_BUILD) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.hash
	$(TOP_ORFS_BUILD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report and the routed picture need no head GDS, only the merge does.
$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.hash
	$(TOP_ORFS_BUILD) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds.hash
	$(TOP_ORFS) do-gds

# ECO on the routed top
# Two rounds: eco on base's routed database, and eco2 on eco's, each with the sign-off's
# extraction of the database it starts from (top_eco_shift.tcl, top_eco.tcl). The second repairs what the
# first left on parasitics that include the first's own cells and wires, as the head's
# second round does.
TOP_ECO = $(TOP_WORK)/results/asap7/mha_top/eco
TOP_ECO2 = $(TOP_WORK)/results/asap7/mha_top/eco2
TOP_ECO_SPEF = $(BUILD)/signoff/top_parasitics/parasitics
TOP_ECO2_SPEF = $(BUILD)/signoff/top_eco_parasitics/parasitics

# The signed variant: eco, after the first ECO round, or eco2 after the second, or base
# (TOP_SIGNED_VARIANT=base, the routed top as the flow leaves it). The sign-off, the views,
# the routed picture and our own checks all read it. The second round stops in its slew
# repair with ORD-2018 on the top of 8db1e1e (run record 31), so eco is the default.
TOP_SIGNED_VARIANT ?= eco
TOP_SIGNED = $(TOP_WORK)/results/asap7/mha_top/$(TOP_SIGNED_VARIANT)
TOP_SIGNED_STAMP = $(TOP_STAMPS)/$(if $(filter eco eco2,$(TOP_SIGNED_VARIANT)),$(TOP_SIGNED_VARIANT),gds).hash
TOP_ECO_INPUTS = flow/scripts/top_eco_shift.tcl flow/scripts/top_eco.tcl \
  flow/scripts/top_eco_common.tcl flow/scripts/top_eco_route.tcl \
  flow/scripts/top_grt_pre.tcl flow/scripts/top_m7_check.tcl constraints/mha_top_func.sdc \
  constraints/mha_top_shift.sdc \
  $(HEAD_VIEW_FILES)

# The repairs of a round, in two sessions: hold in shift (top_eco_shift.tcl), then the
# functional repairs and the global route (top_eco.tcl). Arguments: the variant, its
# results folder, the folder of the database it starts from and the sign-off's
# extraction of that database.
define top_eco_repair
	rm -f $(abspath $(2))/6_0_eco_*.odb $(abspath $(2))/6_0_eco_before.tcl
	$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/scripts/top_eco_shift.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco_shift TOP_ECO_FROM=$(abspath $(3)) TOP_ECO_SPEF_DIR=$(abspath $(4))
	$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco TOP_ECO_FROM=$(abspath $(3)) TOP_ECO_SPEF_DIR=$(abspath $(4))
endef

# Detailed routing of a round (top_eco_route.tcl), each attempt in a session of its own,
# up to four: an attempt that stops on a pin without an access point leaves the
# database with that cell's nets unwired in 6_0_eco_retry_N.odb, which the next attempt
# starts from.
# Arguments: the variant, its results folder, and the folder of the database it started from.
define top_eco_route
	db=$(abspath $(2))/6_0_eco_grt.odb; \
	for attempt in 1 2 3 4; do \
	  retry=$(abspath $(2))/6_0_eco_retry_$$attempt.odb; \
	  $(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/scripts/top_eco_route.tcl) \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt TOP_ECO_FROM=$(abspath $(3)) \
	    TOP_ECO_ROUTE_DB=$$db TOP_ECO_RETRY_DB=$$retry && exit 0; \
	  test -f $$retry || exit 1; \
	  db=$$retry; \
	done; \
	exit 1
endef

.PHONY: top-eco
top-eco: $(TOP_SIGNED)/6_final.gds

# The rounds read settings from every part of the configuration, the ECO margins among them.
$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/final.hash top-force
	$(call top_stamp,$(TOP_STAMPS)/final.hash $(TOP_ECO_INPUTS) $(TOP_CONFIG))

$(TOP_STAMPS)/eco2.hash: $(TOP_STAMPS)/eco.hash top-force
	$(call top_stamp,$(TOP_STAMPS)/eco.hash $(TOP_ECO_INPUTS) $(TOP_CONFIG))

$(TOP_ECO)/6_1_fill.odb: $(TOP_STAMPS)/eco.hash | $(TOP_RESULTS)/6_final.odb
	$(SIGNOFF) run signoff/mha_top.toml -D variant=base --only parasitics --out $(BUILD)/signoff/top_parasitics
	$(call top_eco_repair,eco,$(TOP_ECO),$(TOP_RESULTS),$(TOP_ECO_SPEF))
	$(call top_eco_route,eco,$(TOP_ECO),$(TOP_RESULTS))

$(TOP_ECO2)/6_1_fill.odb: $(TOP_STAMPS)/eco2.hash | $(TOP_ECO)/6_final.gds
	$(SIGNOFF) run signoff/mha_top.toml -D variant=eco --only parasitics --out $(BUILD)/signoff/top_eco_parasitics
	$(call top_eco_repair,eco2,$(TOP_ECO2),$(TOP_ECO),$(TOP_ECO2_SPEF))
	$(call top_eco_route,eco2,$(TOP_ECO2),$(TOP_ECO))

$(TOP_WORK)/results/asap7/mha_top/%/6_final.gds: $(TOP_WORK)/results/asap7/mha_top/%/6_1_fill.odb
	cp $(<D)/6_1_fill.sdc $(<D)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$* do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$* do-gds

# Hand-off views
# The abstract and one timing model per corner come from the signed variant with its own
# parasitics, each corner in a session of its own like the head's.
TOP_VIEWS_INPUTS = $(TOP_STAMPS)/gds.hash $(TOP_SIGNED_STAMP) constraints/mha_top_func.sdc \
  constraints/mha_top_shift.sdc \
  $(HEAD_VIEW_FILES) flow/scripts/top_views.tcl flow/scripts/top_libraries.tcl

$(TOP_STAMPS)/views.hash: $(TOP_SIGNED)/6_final.gds top-force
	$(call top_stamp,$(TOP_VIEWS_INPUTS),cat $(TOP_CONFIG))

$(TOP_VIEWS)/mha_top.gds: $(TOP_STAMPS)/views.hash
	@mkdir -p $(TOP_VIEWS)
	for corner in slow fast typical; do \
	  TOP_ODB=$(TOP_SIGNED)/6_final.odb TOP_SPEF=$(TOP_SIGNED)/6_final.spef TOP_SDC=constraints/mha_top_func.sdc \
	    HEAD_VIEWS=$(HEAD_VIEWS) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/top_views.tcl \
	    > $(TOP_VIEWS)/mha_top_$$corner.log 2>&1 || exit 1; \
	done
	cp $(TOP_SIGNED)/6_final.v $(TOP_VIEWS)/mha_top.v
	cp $(TOP_SIGNED)/6_final.spef $(TOP_VIEWS)/mha_top.spef
	cp constraints/mha_top_func.sdc constraints/mha_top_shift.sdc $(TOP_VIEWS)/
	cp $(TOP_SIGNED)/6_final.gds $(TOP_VIEWS)/mha_top.gds

# Placed picture and the worst setup paths at the slow corner
# The GUI cannot save an image offscreen, so the picture is drawn by klayout from a list of
# placed instances.
runs/mha_top_placed.png: $(TOP_STAMPS)/report.hash
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_SDC=constraints/mha_top_func.sdc \
	  HEAD_VIEWS=$(HEAD_BUILD_VIEWS) TOP_PATHS=runs/mha_top_place_paths.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/top_place_report.tcl \
	  > $(TOP_WORK)/place_report.log 2>&1
	ODB=$(TOP_RESULTS)/3_place.odb OUT=$(TOP_WORK)/placement.txt \
	  openroad -exit -no_init scripts/placement_dump.tcl > $(TOP_WORK)/placement_dump.log 2>&1
	klayout -zz -r scripts/placement_png.py -rd dump=$(TOP_WORK)/placement.txt -rd out=$@ -rd width=800

# Routed pictures
# The wires and the clock nets come from the flow's own final images, scaled down; the
# units from a list of placed instances drawn by klayout.
TOP_SIGNED_REPORTS = $(TOP_WORK)/reports/asap7/mha_top/$(TOP_SIGNED_VARIANT)
runs/mha_top_routed.png: $(TOP_SIGNED_STAMP) | $(TOP_SIGNED)/6_final.gds
	convert $(TOP_SIGNED_REPORTS)/final_routing.webp.png -resize 50% -colors 64 $@

runs/mha_top_routed_clocks.png: $(TOP_SIGNED_STAMP) | $(TOP_SIGNED)/6_final.gds
	convert $(TOP_SIGNED_REPORTS)/final_clocks.webp.png -resize 50% -colors 64 $@

runs/mha_top_routed_units.png: $(TOP_SIGNED_STAMP) scripts/placement_dump.tcl scripts/placement_png.py \
  | $(TOP_SIGNED)/6_final.gds
	ODB=$(TOP_SIGNED)/6_final.odb OUT=$(TOP_WORK)/routed_dump.txt \
	  openroad -exit -no_init scripts/placement_dump.tcl > $(TOP_WORK)/routed_dump.log 2>&1
	klayout -zz -r scripts/placement_png.py -rd dump=$(TOP_WORK)/routed_dump.txt -rd out=$@ -rd width=800

# Global route of the placed top without its tree
# Judges the floorplan's congestion before the tree and its repairs, which take well over
# an hour, are spent on it. The placed database stands in for the tree's in a variant of
# its own, and the stage's repairs are skipped. Its overflow and congestion report are
# the result; a run that still overflows fails.
TOP_PROBE = $(TOP_WORK)/results/asap7/mha_top/probe
.PHONY: top-grt-probe
top-grt-probe: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(TOP_PROBE)
	cp $(TOP_RESULTS)/3_place.odb $(TOP_PROBE)/4_cts.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_PROBE)/4_cts.sdc
	$(TOP_ORFS_BUILD) FLOW_VARIANT=probe SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 do-5_1_grt

top-force:
