# Tile binner: global placement for the landing checks, included by the Makefile

.PHONY: global-place

# The stage keeps its own folder, because scan stitching writes scan_chains.txt beside its database, and the
# placement stage's file must stay with the final netlist.
GLOBAL_RESULTS := $(RESULTS)/global

global-place: $(GLOBAL_RESULTS)/3_1_global_place.odb

$(STAMPS)/global_place: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/lib/common.tcl $(PARASITICS) flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/held_ties.tcl \
	  flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/spares.tcl $(TECH)/asap7.tcl

$(GLOBAL_RESULTS)/3_1_global_place.odb: $(STAMPS)/global_place
	@mkdir -p $(GLOBAL_RESULTS) $(WORK)/logs $(REPORTS)
	FLOORPLAN_DB=$(RESULTS_DIR)/2_floorplan.odb RESULTS_DIR=$(abspath $(GLOBAL_RESULTS)) \
	  $(RUN_OPENROAD) -log $(WORK)/logs/3_1_global_place.log flow/lib/global_place.tcl
