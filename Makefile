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

.PHONY: synth-tile floorplan-tile place-tile resize-tile cts-tile grt-tile route-tile gds-tile floorplan-check slvt-tile timing-tile timing-routed-tile place-checks-tile views-tile views-placed-tile picture-tile check signoff clean-tile clean

synth-tile:
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' synth

floorplan-tile: synth-tile
	$(TILE_FLOW) floorplan

place-tile: synth-tile
	$(TILE_FLOW) 3_3_place_gp

resize-tile: synth-tile
	$(TILE_FLOW) 3_4_place_resized

cts-tile: resize-tile
	$(TILE_FLOW) cts

grt-tile: cts-tile
	$(TILE_FLOW) grt

route-tile: grt-tile
	$(TILE_FLOW) route

# Fill, final report with extracted parasitics, and the GDS
gds-tile: route-tile
	$(TILE_FLOW) finish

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
	for corner in slow fast typical; do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
	    VIEW_DIR=$(TILE_WORK)/views || exit 1; \
	done

# Views of the placed tile, with placement parasitics and an ideal clock,
# for the checks of every landing, which place the tile only
views-placed-tile: place-tile
	for corner in slow fast typical; do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/views.tcl RUN_LOG_NAME_STEM=views_placed_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=3_3_place_gp.odb VIEW_SPEF= VIEW_DIR=$(TILE_WORK)/views-placed || exit 1; \
	done

# Routed tile's timing at the planned period and at the raised one
timing-routed-tile: gds-tile
	for period in 909 869; do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_routed_$$period \
	    REPORT_ODB=$(TILE_RESULTS)/6_final.odb REPORT_SPEF=$(TILE_RESULTS)/6_final.spef CLK_PERIOD=$$period || exit 1; \
	done

# Picture of the routed tile
picture-tile: gds-tile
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
