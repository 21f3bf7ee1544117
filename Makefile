# Jekabpils-CMU build

FLOW_HOME ?= /opt/orfs/flow

# Tile partition
TILE_CORES ?= 8
TILE_WORK ?= $(CURDIR)/build/cmu_tile
TILE_CONFIG := $(CURDIR)/flow/cmu_tile/config.mk

# Keep DFFHQx4 out of synthesis, because it has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the whole list goes on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Map synthesis to LVT and RVT only, so that SLVT enters later by timing
# repair on critical cells alone and stays under the specification's share.
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_CORES)
TILE_FLOW = $(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)'

# Every flow stage runs through scripts/stage.py, which takes it as made
# when its content key (its command, the committed files it reads, its
# parents' keys, its thread count and the tools' versions) equals the one
# stored beside its outputs in the work folder's keys/, whatever the files'
# dates say, and otherwise runs it and every stage after it again. The
# stages call the flow's do- targets, which check no dates of their own.
STAGE = python3 $(CURDIR)/scripts/stage.py run
RTL_FILES := $(sort $(wildcard $(CURDIR)/rtl/*.sv))
TILE_RTL_FILES := $(addprefix $(CURDIR)/rtl/,cmu_pkg.sv cmu_clock_gate.sv cmu_sram_64x64.sv) \
  $(sort $(wildcard $(CURDIR)/rtl/cmu_tile*.sv))
TILE_KEYS = $(TILE_WORK)/keys
TILE_STAGE_IN = $(TILE_CONFIG) $(CURDIR)/flow/cmu_tile/cmu_tile.sdc $(CURDIR)/flow/cmu_tile/cmu_tile_scan.sdc

# $(call tile_stage,NAME,PARENTS,INPUTS,OUTPUTS) before the stage's command;
# commands of one stage are joined by a quoted '&&'
tile_stage = $(STAGE) $(1) --keys $(TILE_KEYS) --threads $(TILE_CORES) $(addprefix --parent ,$(2)) \
  --in $(TILE_STAGE_IN) $(3) --out $(4) --

.PHONY: synth-tile floorplan-tile place-tile legal-tile cts-tile grt-tile route-tile gds-tile floorplan-check slvt-tile timing-tile timing-routed-tile place-checks-tile views-tile views-placed-tile picture-tile check signoff clean-tile clean

synth-tile:
	$(call tile_stage,tile-synth,,$(TILE_RTL_FILES),$(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.sdc) \
	  $(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

floorplan-tile: synth-tile
	$(call tile_stage,tile-floorplan,tile-synth,$(addprefix $(CURDIR)/flow/,cmu_tile/pins.tcl cmu_tile/macros.tcl \
	  cmu_tile/pdn.tcl scan_replace.tcl),$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc) \
	  $(TILE_FLOW) do-floorplan

# Global placement, with the scan chains stitched after it
place-tile: floorplan-tile
	$(call tile_stage,tile-place-gp,tile-floorplan,$(CURDIR)/flow/cmu_tile/post_global_place.tcl,$(TILE_RESULTS)/3_3_place_gp.odb) \
	  $(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Resizing and legal placement
legal-tile: place-tile
	$(call tile_stage,tile-place-dp,tile-place-gp,,$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc) \
	  $(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts-tile: legal-tile
	$(call tile_stage,tile-cts,tile-place-dp,$(CURDIR)/flow/cmu_tile/pre_cts.tcl $(CURDIR)/flow/cmu_tile/post_cts.tcl,$(TILE_RESULTS)/4_cts.odb) \
	  $(TILE_FLOW) do-cts

grt-tile: cts-tile
	$(call tile_stage,tile-grt,tile-cts,,$(TILE_RESULTS)/5_1_grt.odb) $(TILE_FLOW) do-grt

route-tile: grt-tile
	$(call tile_stage,tile-route,tile-grt,,$(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc) \
	  $(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, final report with extracted parasitics, and the GDS
gds-tile: route-tile
	$(call tile_stage,tile-final,tile-route,$(CURDIR)/flow/final_report.tcl,$(addprefix $(TILE_RESULTS)/6_final.,odb v spef sdc gds)) \
	  $(TILE_FLOW) do-finish do-gds

floorplan-check:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

slvt-tile:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share

timing-tile:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/report_timing.tcl RUN_LOG_NAME_STEM=report_timing

TILE_CHECK_SDC := $(CURDIR)/flow/cmu_tile/cmu_tile.sdc $(CURDIR)/flow/cmu_tile/cmu_tile_scan.sdc

place-checks-tile:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks \
	  PLACE_CHECK_SDC='$(TILE_CHECK_SDC)' PLACE_CHECK_ODB=3_3_place_gp.odb

# Abstract and timing views for the top, one corner a session, from the
# routed tile and its extracted parasitics
TILE_RESULTS := $(TILE_WORK)/results/asap7/cmu_tile/base

views-tile: gds-tile
	$(call tile_stage,tile-views,tile-final,$(CURDIR)/flow/cmu_tile/views.tcl,$(addprefix $(TILE_WORK)/views/cmu_tile,.lef \
	  _slow.lib _fast.lib _typical.lib)) $(foreach corner,slow fast typical,$(TILE_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/views.tcl RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) \
	  VIEW_ODB=6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_DIR=$(TILE_WORK)/views '&&')

# Views of the placed tile, with placement parasitics and an ideal clock,
# for the checks of every landing, which place the tile only
views-placed-tile: place-tile
	$(call tile_stage,tile-views-placed,tile-place-gp,$(CURDIR)/flow/cmu_tile/views.tcl,$(addprefix \
	  $(TILE_WORK)/views-placed/cmu_tile,.lef _slow.lib _fast.lib _typical.lib)) $(foreach corner,slow fast typical,$(TILE_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/views.tcl RUN_LOG_NAME_STEM=views_placed_$(corner) VIEW_CORNER=$(corner) \
	  VIEW_ODB=3_3_place_gp.odb VIEW_SPEF= VIEW_DIR=$(TILE_WORK)/views-placed '&&')

# Routed tile's timing at the planned period and at the raised one
timing-routed-tile: gds-tile
	$(call tile_stage,tile-timing-routed,tile-final,$(CURDIR)/flow/cmu_tile/report_timing.tcl,$(foreach period,909 869,\
	  $(TILE_WORK)/logs/asap7/cmu_tile/base/report_timing_routed_$(period).log)) $(foreach period,909 869,$(TILE_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_routed_$(period) \
	  REPORT_ODB=$(TILE_RESULTS)/6_final.odb REPORT_SPEF=$(TILE_RESULTS)/6_final.spef CLK_PERIOD=$(period) '&&')

# Picture of the routed tile
picture-tile: gds-tile
	$(call tile_stage,tile-picture,tile-final,$(CURDIR)/flow/picture_gds.py,$(TILE_WORK)/reports/asap7/cmu_tile/base/cmu_tile.png) \
	  klayout -zz -rd gds=$(TILE_RESULTS)/6_final.gds \
	  -rd picture=$(TILE_WORK)/reports/asap7/cmu_tile/base/cmu_tile.png -r $(CURDIR)/flow/picture_gds.py

# Checks of every landing
check:
	scripts/check.sh

# Both levels of both revisions from a clean checkout to GDS, their
# sign-off runs, the project's own checks and the hand-off. It takes hours.
# RELEASE=1 signs each level off with --release, for the release run.
signoff:
	scripts/check.sh $(if $(RELEASE),--release,--full)

clean-tile:
	rm -rf $(TILE_WORK)

clean:: clean-tile

-include flow/cmu/cmu.mk
-include flow/eco.mk
-include flow/checks.mk
-include flow/handoff.mk
