# cmu top level

TOP_CORES ?= 12
TOP_WORK ?= $(CURDIR)/build/cmu
TOP_CONFIG := $(CURDIR)/flow/cmu/config.mk

# Keep DFFHQx4 out of synthesis, because it has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the whole list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Map synthesis to LVT and RVT only, as for the tile, so that SLVT enters by
# timing repair on critical cells alone.
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  $(if $(TILE_VIEWS),TILE_VIEWS=$(TILE_VIEWS))
TOP_FLOW = $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_KEYS = $(TOP_WORK)/keys
TOP_STAGE_IN = $(TOP_CONFIG) $(CURDIR)/flow/cmu/cmu.sdc $(CURDIR)/flow/cmu/cmu_scan.sdc
TOP_HOOKS = $(addprefix $(CURDIR)/flow/cmu/,$(1))

# The tile stage whose views the top's synthesis reads: the routed tile's,
# or tile-views-placed with TILE_VIEWS set to the placed tile's views
TOP_TILE_STAGE ?= tile-views

# $(call top_stage,NAME,PARENTS,INPUTS,OUTPUTS) before the stage's command
top_stage = $(STAGE) $(1) --keys $(TOP_KEYS) --threads $(TOP_CORES) $(addprefix --parent ,$(2)) \
  --in $(TOP_STAGE_IN) $(3) --out $(4) --

.PHONY: synth-top floorplan-top place-top legal-top cts-top grt-top route-top close-top swap-top final-top \
  floorplan-check-top congestion-top slvt-top picture-top picture-routed-top

synth-top:
	$(call top_stage,top-synth,$(TOP_TILE_STAGE),$(filter-out $(TILE_RTL_FILES),$(RTL_FILES)) $(CURDIR)/rtl/cmu_pkg.sv,$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_2_yosys.v) \
	  $(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

floorplan-top: synth-top
	$(call top_stage,top-floorplan,top-synth,$(call TOP_HOOKS,outline.tcl pins.tcl tiles.tcl pdn.tcl bumps.tcl) \
	  $(CURDIR)/flow/scan_replace.tcl,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc) \
	  $(TOP_FLOW) do-floorplan

# Global placement, with the chains stitched after it
place-top: floorplan-top
	$(call top_stage,top-place-gp,top-floorplan,$(call TOP_HOOKS,channel.tcl post_global_place.tcl),$(TOP_RESULTS)/3_3_place_gp.odb) \
	  $(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Legal placement, for the floorplan check and the congestion map
legal-top: place-top
	$(call top_stage,top-place-dp,top-place-gp,,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc) \
	  $(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, routing and the final database with its GDS
cts-top: legal-top
	$(call top_stage,top-cts,top-place-dp,$(call TOP_HOOKS,pre_cts.tcl post_cts.tcl),$(TOP_RESULTS)/4_cts.odb) \
	  $(TOP_FLOW) do-cts

grt-top: cts-top
	$(call top_stage,top-grt,top-cts,$(call TOP_HOOKS,routing_layers.tcl post_global_route.tcl),$(TOP_RESULTS)/5_1_grt.odb) \
	  $(TOP_FLOW) do-grt

route-top: grt-top
	$(call top_stage,top-route,top-grt,,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc) \
	  $(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The closing round (close.tcl) runs in a session of its own between the
# route stage and the final report, on parasitics that close_extract.tcl
# extracts in another, and writes 6_1_fill.odb and its SDC. The stage keeps
# the closed database and the final report's extraction of it as
# 6_1_close.odb and 6_1_close.spef, since the swap stage rewrites both.
close-top: route-top
	$(call top_stage,top-close,top-route,$(call TOP_HOOKS,close_extract.tcl close.tcl pre_final_report.tcl \
	  tree_moves.tcl island_rails.tcl geometry.tcl scan_out_gate.tcl tile_margin.tcl routing_layers.tcl) \
	  $(CURDIR)/flow/final_report.tcl $(CURDIR)/flow/report_slack.tcl $(CURDIR)/flow/reroute.tcl,$(TOP_RESULTS)/6_1_close.odb $(TOP_RESULTS)/6_1_close.spef $(TOP_RESULTS)/6_final.sdc) \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/close_extract.tcl RUN_LOG_NAME_STEM=6_1_close_extract '&&' \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/close.tcl RUN_LOG_NAME_STEM=6_1_close '&&' \
	  cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc '&&' \
	  $(TOP_FLOW) do-6_report '&&' \
	  cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_close.odb '&&' \
	  cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_1_close.spef

# The swap stage (close_swap.tcl) starts from the closed database and its
# extraction each time it runs, and the final report extracts the result.
swap-top: close-top
	$(call top_stage,top-swap,top-close,$(call TOP_HOOKS,close_swap.tcl pre_final_report.tcl) \
	  $(CURDIR)/flow/final_report.tcl,$(addprefix $(TOP_RESULTS)/6_final.,odb v spef)) \
	  cp $(TOP_RESULTS)/6_1_close.odb $(TOP_RESULTS)/6_1_fill.odb '&&' \
	  cp $(TOP_RESULTS)/6_1_close.spef $(TOP_RESULTS)/6_final.spef '&&' \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/close_swap.tcl RUN_LOG_NAME_STEM=6_1_close_swap '&&' \
	  $(TOP_FLOW) do-6_report

final-top: swap-top
	$(call top_stage,top-gds,top-swap,,$(TOP_RESULTS)/6_final.gds) $(TOP_FLOW) do-gds

# Check the newer of the global and the legal placement
TOP_RESULTS = $(TOP_WORK)/results/asap7/cmu/base
TOP_PLACED = $$(ls -t $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/3_3_place_gp.odb 2>/dev/null | head -n 1)

floorplan-check-top:
	CHECK_ODB=$${CHECK_ODB:-$(TOP_PLACED)} $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

congestion-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/congestion.tcl RUN_LOG_NAME_STEM=congestion

slvt-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share

# Draw the newest placed or floorplanned database
picture-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/picture.tcl RUN_LOG_NAME_STEM=picture
	klayout -zz -rd shapes=$(TOP_RESULTS)/cmu_picture.txt \
	  -rd picture=$(TOP_WORK)/reports/asap7/cmu/base/cmu.png -r $(CURDIR)/flow/cmu/picture.py

# Picture of the routed top from its GDS, the tiles drawn from their own
picture-routed-top:
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd size=1170x800 \
	  -rd picture=$(TOP_WORK)/reports/asap7/cmu/base/cmu_routed.png -r $(CURDIR)/flow/picture_gds.py

clean::
	rm -rf $(TOP_WORK)
