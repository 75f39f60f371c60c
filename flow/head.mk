# mha_head to GDS and its hand-off views, one ORFS stage at a time

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
HEAD_VARIANT ?= base

HEAD_CONFIG = flow/mha_head/config.mk
HEAD_SDC = constraints/mha_head_flow.sdc
HEAD_WORK = build/flow/mha_head
HEAD_RESULTS = $(HEAD_WORK)/results/asap7/mha_head/$(HEAD_VARIANT)
HEAD_STAMPS = $(HEAD_WORK)/stamps/$(HEAD_VARIANT)
HEAD_SOURCES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/head/*.sv))

# The platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4 and
# DFFLQx4, which have no scan twin.
HEAD_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

HEAD_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HEAD_CONFIG) WORK_HOME=$(HEAD_WORK) FLOW_VARIANT=$(HEAD_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(HEAD_DONT_USE)'

.PHONY: head-synth head-floorplan head-gpl head-place head-cts head-grt head-route head-final head-force
head-synth: $(HEAD_RESULTS)/1_synth.odb
head-floorplan: $(HEAD_RESULTS)/2_floorplan.odb
head-gpl: $(HEAD_RESULTS)/3_3_place_gp.odb
head-place: $(HEAD_RESULTS)/3_place.odb
head-cts: $(HEAD_RESULTS)/4_cts.odb
head-grt: $(HEAD_RESULTS)/5_1_grt.odb
head-route: $(HEAD_RESULTS)/5_route.odb
head-final: $(HEAD_RESULTS)/6_final.gds

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, and each stage depends
# on its stamp alone, so a checkout or a touched file with the same content reruns nothing.
# Each make writes its own temporary file, so that the top's make, which asks for the
# head's estimated views, can check a stamp while the head's own make runs.
define head_stamp
	@mkdir -p $(@D)
	@{ echo '$(HEAD_DONT_USE)'; cat $(1); } | sha256sum > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "$(@F) changed"; fi
endef

HEAD_SYNTH_INPUTS = $(HEAD_SOURCES) $(HEAD_SDC) $(HEAD_CONFIG)
HEAD_FLOORPLAN_INPUTS = $(HEAD_RESULTS)/1_2_yosys.v $(HEAD_RESULTS)/1_synth.sdc $(HEAD_CONFIG) \
  flow/scripts/head_scan_swap.tcl flow/scripts/head_tapcell.tcl flow/scripts/head_pdn.tcl
HEAD_GPL_INPUTS = $(HEAD_STAMPS)/floorplan.hash $(HEAD_CONFIG) flow/scripts/head_pins.tcl \
  flow/scripts/head_scan_chains.tcl flow/scripts/scan_stitch.tcl flow/scripts/head_rc.tcl
HEAD_PLACE_INPUTS = $(HEAD_STAMPS)/gpl.hash $(HEAD_CONFIG) flow/scripts/head_connect.tcl
HEAD_CTS_INPUTS = $(HEAD_STAMPS)/place.hash $(HEAD_CONFIG) $(HEAD_SDC) flow/scripts/head_post_cts.tcl
HEAD_GRT_INPUTS = $(HEAD_STAMPS)/cts.hash $(HEAD_CONFIG)
HEAD_ROUTE_INPUTS = $(HEAD_STAMPS)/grt.hash $(HEAD_CONFIG)
HEAD_FINAL_INPUTS = $(HEAD_STAMPS)/route.hash $(HEAD_CONFIG)

$(HEAD_STAMPS)/synth.hash: head-force
	$(call head_stamp,$(HEAD_SYNTH_INPUTS))

$(HEAD_STAMPS)/floorplan.hash: $(HEAD_RESULTS)/1_synth.odb head-force
	$(call head_stamp,$(HEAD_FLOORPLAN_INPUTS))

$(HEAD_STAMPS)/gpl.hash: $(HEAD_STAMPS)/floorplan.hash head-force
	$(call head_stamp,$(HEAD_GPL_INPUTS))

$(HEAD_STAMPS)/place.hash: $(HEAD_STAMPS)/gpl.hash head-force
	$(call head_stamp,$(HEAD_PLACE_INPUTS))

$(HEAD_STAMPS)/cts.hash: $(HEAD_STAMPS)/place.hash head-force
	$(call head_stamp,$(HEAD_CTS_INPUTS))

$(HEAD_STAMPS)/grt.hash: $(HEAD_STAMPS)/cts.hash head-force
	$(call head_stamp,$(HEAD_GRT_INPUTS))

$(HEAD_STAMPS)/route.hash: $(HEAD_STAMPS)/grt.hash head-force
	$(call head_stamp,$(HEAD_ROUTE_INPUTS))

$(HEAD_STAMPS)/final.hash: $(HEAD_STAMPS)/route.hash head-force
	$(call head_stamp,$(HEAD_FINAL_INPUTS))

# Stages
$(HEAD_RESULTS)/1_synth.odb: $(HEAD_STAMPS)/synth.hash
	$(HEAD_ORFS) clean_synth
	$(HEAD_ORFS) synth

$(HEAD_RESULTS)/2_floorplan.odb: $(HEAD_STAMPS)/floorplan.hash
	$(HEAD_ORFS) do-floorplan

$(HEAD_RESULTS)/3_3_place_gp.odb: $(HEAD_STAMPS)/gpl.hash | $(HEAD_RESULTS)/2_floorplan.odb
	$(HEAD_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(HEAD_RESULTS)/3_place.odb: $(HEAD_STAMPS)/place.hash | $(HEAD_RESULTS)/3_3_place_gp.odb
	$(HEAD_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(HEAD_RESULTS)/4_cts.odb: $(HEAD_STAMPS)/cts.hash | $(HEAD_RESULTS)/3_place.odb
	$(HEAD_ORFS) do-cts

# Global routing is judged on its own (overflow, slack after its repairs) before the
# much longer detailed routing starts.
$(HEAD_RESULTS)/5_1_grt.odb: $(HEAD_STAMPS)/grt.hash | $(HEAD_RESULTS)/4_cts.odb
	$(HEAD_ORFS) do-5_1_grt

$(HEAD_RESULTS)/5_route.odb: $(HEAD_STAMPS)/route.hash | $(HEAD_RESULTS)/5_1_grt.odb
	$(HEAD_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(HEAD_RESULTS)/6_final.gds: $(HEAD_STAMPS)/final.hash | $(HEAD_RESULTS)/5_route.odb
	$(HEAD_ORFS) do-finish
	$(HEAD_ORFS) do-gds

head-force:

# ECO on the routed head
# Two rounds on base's routed database, each a variant that the flow's final report and
# GDS steps then finish. The first reads the shift constraints, buffers the unbuffered
# ports, repairs hold and routes every net again. The second reads the functional
# constraints, repairs what the sign-off's own extraction of the first still finds,
# and routes only the nets it touched. In shift, scan_en holds every clock gate's SE
# at 1, and OpenSTA then passes no clock edge through the gate, so the flops behind
# gates are timed only in the functional mode here. The sign-off and the views read the second.
HEAD_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HEAD_CONFIG) WORK_HOME=$(HEAD_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(HEAD_DONT_USE)' \
  RUN_SCRIPT=$(abspath flow/scripts/head_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
HEAD_ECO_INPUTS = flow/scripts/head_eco.tcl constraints/mha_head_shift.sdc constraints/mha_head_func.sdc
HEAD_SIGNED = $(HEAD_WORK)/results/asap7/mha_head/eco2
HEAD_SIGNED_STAMP = $(HEAD_WORK)/stamps/eco2/eco.hash

.PHONY: head-eco
head-eco: $(HEAD_SIGNED)/6_final.gds

$(HEAD_WORK)/stamps/eco/eco.hash: $(HEAD_STAMPS)/final.hash head-force
	$(call head_stamp,$(HEAD_STAMPS)/final.hash $(HEAD_ECO_INPUTS))

$(HEAD_WORK)/stamps/eco2/eco.hash: $(HEAD_WORK)/stamps/eco/eco.hash head-force
	$(call head_stamp,$(HEAD_WORK)/stamps/eco/eco.hash $(HEAD_ECO_INPUTS))

$(HEAD_WORK)/results/asap7/mha_head/eco/6_1_fill.odb: $(HEAD_WORK)/stamps/eco/eco.hash | $(HEAD_RESULTS)/6_final.gds
	$(HEAD_ECO_ORFS) FLOW_VARIANT=eco run HEAD_ECO_FROM=$(abspath $(HEAD_RESULTS)) HEAD_ECO_REROUTE=all HEAD_ECO_HOLD_MARGIN=6 \
	  HEAD_ECO_SDC=$(abspath constraints/mha_head_shift.sdc)

$(HEAD_WORK)/results/asap7/mha_head/eco2/6_1_fill.odb: $(HEAD_WORK)/stamps/eco2/eco.hash | $(HEAD_WORK)/results/asap7/mha_head/eco/6_final.gds
	$(SIGNOFF) run signoff/mha_head.toml -D variant=eco --only parasitics --out $(BUILD)/signoff/head_eco_parasitics
	$(HEAD_ECO_ORFS) FLOW_VARIANT=eco2 run HEAD_ECO_FROM=$(abspath $(HEAD_WORK)/results/asap7/mha_head/eco) \
	  HEAD_ECO_SPEF_DIR=$(abspath $(BUILD)/signoff/head_eco_parasitics/parasitics) HEAD_ECO_REROUTE=touched HEAD_ECO_HOLD_MARGIN=3 \
	  HEAD_ECO_SDC=$(abspath constraints/mha_head_func.sdc)

$(HEAD_WORK)/results/asap7/mha_head/%/6_final.gds: $(HEAD_WORK)/results/asap7/mha_head/%/6_1_fill.odb
	cp $(<D)/6_1_fill.sdc $(<D)/6_final.sdc
	$(HEAD_ECO_ORFS) FLOW_VARIANT=$* do-6_report
	$(HEAD_ECO_ORFS) FLOW_VARIANT=$* do-gds

# Hand-off views
# They come from the ECO variant, the head as signed off.
# Each corner's timing model is written in a session of its own: with several corners
# loaded, every model gets the slow clock-to-output and hides hold at the top.
HEAD_VIEWS ?= build/views/mha_head
HEAD_VIEW_SDC = constraints/mha_head_func.sdc
HEAD_VIEWS_INPUTS = $(HEAD_SIGNED_STAMP) $(HEAD_VIEW_SDC) $(HEAD_SDC) flow/scripts/top_head_views.tcl

.PHONY: head-views
head-views: $(HEAD_VIEWS)/mha_head.gds

$(HEAD_STAMPS)/views.hash: $(HEAD_SIGNED_STAMP) head-force
	$(call head_stamp,$(HEAD_VIEWS_INPUTS))

$(HEAD_VIEWS)/mha_head.gds: $(HEAD_STAMPS)/views.hash | $(HEAD_SIGNED)/6_final.gds
	@mkdir -p $(HEAD_VIEWS)
	for corner in slow fast typical; do \
	  HEAD_ODB=$(HEAD_SIGNED)/6_final.odb HEAD_SDC=$(HEAD_VIEW_SDC) HEAD_SPEF=$(HEAD_SIGNED)/6_final.spef \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HEAD_VIEWS) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/top_head_views.tcl \
	    > $(HEAD_VIEWS)/mha_head_$$corner.log 2>&1 || exit 1; \
	done
	cp $(HEAD_SIGNED)/6_final.v $(HEAD_VIEWS)/mha_head.v
	cp $(HEAD_SIGNED)/6_final.spef $(HEAD_VIEWS)/mha_head.spef
	cp $(HEAD_SIGNED)/6_final.gds $(HEAD_VIEWS)/mha_head.gds

# Views from the head's clock-tree database, on placement estimates, so that the top can
# build its own tree and routes before the head is routed. They are estimates only.
HEAD_VIEWS_CTS ?= build/views/mha_head_cts

.PHONY: head-views-cts
head-views-cts: $(HEAD_VIEWS_CTS)/mha_head.lef

$(HEAD_STAMPS)/views_cts.hash: $(HEAD_STAMPS)/cts.hash head-force
	$(call head_stamp,$(HEAD_STAMPS)/cts.hash $(HEAD_VIEW_SDC) $(HEAD_SDC) flow/scripts/top_head_views.tcl)

$(HEAD_VIEWS_CTS)/mha_head.lef: $(HEAD_STAMPS)/views_cts.hash | $(HEAD_RESULTS)/4_cts.odb
	@mkdir -p $(HEAD_VIEWS_CTS)
	for corner in slow fast typical; do \
	  HEAD_ODB=$(HEAD_RESULTS)/4_cts.odb HEAD_SDC=$(HEAD_VIEW_SDC) HEAD_TREE=1 \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HEAD_VIEWS_CTS) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/top_head_views.tcl \
	    > $(HEAD_VIEWS_CTS)/mha_head_$$corner.log 2>&1 || exit 1; \
	done

# Placed picture and worst paths
HEAD_SLOW_LIBS = $(foreach flavor,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*))

.PHONY: head-place-report
head-place-report: runs/mha_head_placed.png

runs/mha_head_place_paths.txt: $(HEAD_RESULTS)/3_place.odb flow/scripts/head_place_report.tcl
	HEAD_ODB=$(HEAD_RESULTS)/3_place.odb HEAD_SDC_PLACED=$(HEAD_RESULTS)/3_place.sdc \
	HEAD_SLOW_LIBS='$(HEAD_SLOW_LIBS)' HEAD_PATHS=$@.new HEAD_DEF=$(HEAD_RESULTS)/3_place.def \
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/head_place_report.tcl \
	  > $(HEAD_WORK)/place_report.log 2>&1
	mv $@.new $@

runs/mha_head_placed.png: runs/mha_head_place_paths.txt flow/scripts/head_picture.py
	klayout -zz -rd def_file=$(HEAD_RESULTS)/3_place.def -rd png_file=$@ \
	  -rd width=500 -rd height=1000 -r flow/scripts/head_picture.py

# Routed pictures
# The wires come from the flow's own final image, scaled down; the units from a list
# of placed instances drawn by klayout.
HEAD_REPORTS = $(HEAD_WORK)/reports/asap7/mha_head/$(HEAD_VARIANT)

.PHONY: head-route-report
head-route-report: runs/mha_head_routed.png runs/mha_head_routed_units.png

runs/mha_head_routed.png: $(HEAD_SIGNED_STAMP) | $(HEAD_SIGNED)/6_final.gds
	convert $(HEAD_WORK)/reports/asap7/mha_head/eco2/final_routing.webp.png -resize 50% -colors 64 $@

runs/mha_head_routed_units.png: $(HEAD_SIGNED_STAMP) scripts/placement_dump.tcl scripts/placement_png.py | $(HEAD_SIGNED)/6_final.gds
	ODB=$(HEAD_SIGNED)/6_final.odb OUT=$(HEAD_WORK)/routed_dump.txt \
	  openroad -exit -no_init scripts/placement_dump.tcl > $(HEAD_WORK)/routed_dump.log 2>&1
	klayout -zz -r scripts/placement_png.py -rd dump=$(HEAD_WORK)/routed_dump.txt -rd out=$@ -rd width=500
