# Hand-off of both revisions

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_REVISIONS := base eco

# Core clock of each revision, for the SDC and the tile's timing views
HANDOFF_PERIOD_base := 909
HANDOFF_PERIOD_eco := 869.5

# Folders of the revision that the recipe runs for
HANDOFF_OUT = $(HANDOFF_DIR)/$*
HANDOFF_LOGS = $(HANDOFF_DIR)/logs/$*
HANDOFF_TILE_RESULTS = $(TILE_WORK)/results/asap7/cmu_tile/$*
HANDOFF_TOP_RESULTS = $(TOP_WORK)/results/asap7/cmu/$*

# Print the SDC files of one mode as sign-off lists them: $(call handoff_sdc,LEVEL,MODE)
handoff_sdc = python3 -c 'import sys, tomllib; \
  modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
  print(" ".join(sys.argv[3] + "/" + file for file in modes[sys.argv[2]]))' \
  $(CURDIR)/signoff/$(1).toml $(2) $(CURDIR)

# Every file of one revision, by level
HANDOFF_TILE_FILES := cmu_tile.gds cmu_tile.lef cmu_tile_slow.lib cmu_tile_typical.lib cmu_tile_fast.lib \
  cmu_tile.v cmu_tile.spef cmu_tile_func.sdc cmu_tile_shift.sdc
HANDOFF_TOP_FILES := cmu.gds cmu.v cmu.spef cmu_func.sdc cmu_shift.sdc

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) picture-small-tile picture-small-top

# Hand off one revision at a time, base first, as one stage after both
# revisions' final stages. Its recipes are in this file, which is therefore
# one of its inputs.
HANDOFF_IN = $(CURDIR)/flow/handoff.mk $(wildcard $(CURDIR)/flow/handoff/*.tcl) $(CURDIR)/flow/cmu_tile/views.tcl \
  $(wildcard $(CURDIR)/signoff/*.toml $(CURDIR)/flow/cmu/*.sdc $(CURDIR)/flow/cmu_tile/*.sdc $(CURDIR)/eco/*)

handoff:
	$(STAGE) handoff --keys $(HANDOFF_DIR)/keys --threads $(TILE_CORES)/$(TOP_CORES) --parent top-gds --parent top-eco \
	  --in $(HANDOFF_IN) --out $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/SHA256SUMS) -- \
	  $(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) --no-print-directory handoff-$(revision) '&&')

# The ECO revision is a flow variant of its own in the same work folders.
# Each revision stops at the first missing input or failed session.
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	@echo "handoff: $* revision into $(HANDOFF_OUT)"
	@for input in $(HANDOFF_TILE_RESULTS)/6_final.odb $(HANDOFF_TILE_RESULTS)/6_final.gds \
	  $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.gds $(if $(filter eco,$*),$(CURDIR)/eco); do \
	  test -s $$input || { echo "handoff: FAIL: $$input is missing, so the $* revision can't be handed off"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_OUT)/cmu_tile $(HANDOFF_OUT)/cmu $(HANDOFF_LOGS)

	@echo "handoff: $* tile layout, netlist and parasitics"
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_OUT)/cmu_tile/cmu_tile.gds
	$(TILE_FLOW) FLOW_VARIANT=$* LOG_DIR=$(HANDOFF_LOGS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/extract.tcl \
	  RUN_LOG_NAME_STEM=cmu_tile_extract HANDOFF_OUT=$(HANDOFF_OUT)/cmu_tile

	@echo "handoff: $* tile abstract and timing views, one corner a session"
	for corner in slow typical fast; do \
	  $(TILE_FLOW) FLOW_VARIANT=$* LOG_DIR=$(HANDOFF_LOGS) run RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/views.tcl \
	    RUN_LOG_NAME_STEM=cmu_tile_views_$$corner VIEW_CORNER=$$corner VIEW_ODB=6_final.odb \
	    VIEW_SPEF=$(HANDOFF_OUT)/cmu_tile/cmu_tile.spef VIEW_DIR=$(HANDOFF_OUT)/cmu_tile \
	    CLK_PERIOD=$(HANDOFF_PERIOD_$*) || exit 1; \
	done

	@echo "handoff: $* tile constraints, one mode a session"
	for mode in func shift; do \
	  files=$$($(call handoff_sdc,cmu_tile,$$mode)) || exit 1; \
	  $(TILE_FLOW) FLOW_VARIANT=$* LOG_DIR=$(HANDOFF_LOGS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/sdc.tcl \
	    RUN_LOG_NAME_STEM=cmu_tile_sdc_$$mode HANDOFF_MODE=$$mode HANDOFF_SDC_FILES="$$files" \
	    HANDOFF_SPEF=$(HANDOFF_OUT)/cmu_tile/cmu_tile.spef HANDOFF_OUT=$(HANDOFF_OUT)/cmu_tile \
	    CLK_PERIOD=$(HANDOFF_PERIOD_$*) || exit 1; \
	done

	@echo "handoff: $* top layout with the tiles merged, netlist and parasitics"
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_OUT)/cmu/cmu.gds
	$(TOP_FLOW) FLOW_VARIANT=$* LOG_DIR=$(HANDOFF_LOGS) TILE_VIEWS=$(HANDOFF_OUT)/cmu_tile run \
	  RUN_SCRIPT=$(CURDIR)/flow/handoff/extract.tcl RUN_LOG_NAME_STEM=cmu_extract HANDOFF_OUT=$(HANDOFF_OUT)/cmu

	@echo "handoff: $* top constraints on the revision's tile views, one mode a session"
	for mode in func shift; do \
	  files=$$($(call handoff_sdc,cmu,$$mode)) || exit 1; \
	  $(TOP_FLOW) FLOW_VARIANT=$* LOG_DIR=$(HANDOFF_LOGS) TILE_VIEWS=$(HANDOFF_OUT)/cmu_tile run \
	    RUN_SCRIPT=$(CURDIR)/flow/handoff/sdc.tcl RUN_LOG_NAME_STEM=cmu_sdc_$$mode HANDOFF_MODE=$$mode \
	    HANDOFF_SDC_FILES="$$files" HANDOFF_SPEF=$(HANDOFF_OUT)/cmu/cmu.spef HANDOFF_OUT=$(HANDOFF_OUT)/cmu \
	    CLK_PERIOD=$(HANDOFF_PERIOD_$*) || exit 1; \
	done

	$(if $(filter eco,$*),cp -r $(CURDIR)/eco $(HANDOFF_OUT)/eco)

	@echo "handoff: $* check and checksums"
	@for file in $(addprefix cmu_tile/,$(HANDOFF_TILE_FILES)) $(addprefix cmu/,$(HANDOFF_TOP_FILES)); do \
	  test -s $(HANDOFF_OUT)/$$file || { echo "handoff: FAIL: $(HANDOFF_OUT)/$$file was not written"; exit 1; }; \
	done
	cd $(HANDOFF_OUT) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $* revision complete in $(HANDOFF_OUT), logs in $(HANDOFF_LOGS)"

# Small pictures for the README: macros, cell rows and channels without the power grid
PICTURE_MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

picture-small-tile:
	klayout -zz -rd gds=$(TILE_RESULTS)/6_final.gds -rd small=1 -rd lef=$(PICTURE_MACRO_LEF) \
	  -rd picture=$(TILE_WORK)/reports/asap7/cmu_tile/base/cmu_tile_small.png -r $(CURDIR)/flow/picture_gds.py

picture-small-top:
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd small=1 -rd lef=$(PICTURE_MACRO_LEF) -rd size=702x480 \
	  -rd picture=$(TOP_WORK)/reports/asap7/cmu/base/cmu_small.png -r $(CURDIR)/flow/picture_gds.py
