# Tile binner: clock tree, routing, final views and hand-off, included by the Makefile

SCAN_SDC  ?= constraints/binner_scan.sdc
HANDOFF   := $(BUILD)/handoff
CORNERS   := ss ff tt
LOGS      := $(WORK)/logs

.PHONY: cts route eco final handoff images

# Clock tree
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) $(TECH)/asap7.tcl flow/lib/common.tcl $(PARASITICS) flow/lib/scan_stitch.tcl flow/lib/cts.tcl flow/lib/clock_gates.tcl \
	  flow/lib/shift_hold.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/margins.tcl $(BLOCK_DIR)/hold.tcl

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS) $(REPORTS)
	$(RUN_OPENROAD) -log $(LOGS)/4_1_cts.log flow/lib/cts.tcl
	SCAN_SDC_FILE=$(abspath $(SCAN_SDC)) $(RUN_OPENROAD) -log $(LOGS)/4_2_shift_hold.log flow/lib/shift_hold.tcl

# Routing
route: $(RESULTS)/5_route.odb

$(STAMPS)/global_route: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) $(TECH)/asap7.tcl flow/lib/common.tcl $(PARASITICS) flow/lib/global_route.tcl \
	  $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/margins.tcl $(BLOCK_DIR)/hold.tcl

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route
	@mkdir -p $(LOGS) $(REPORTS)
	$(RUN_OPENROAD) -log $(LOGS)/5_1_global_route.log flow/lib/global_route.tcl

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) $(TECH)/asap7.tcl flow/lib/common.tcl $(PARASITICS) flow/lib/route.tcl $(BLOCK_DIR)/setup.tcl \
	  $(BLOCK_DIR)/routing.tcl

$(RESULTS)/5_route.odb: $(STAMPS)/route
	@mkdir -p $(LOGS) $(REPORTS)
	$(RUN_OPENROAD) -log $(LOGS)/5_2_route.log flow/lib/route.tcl

# Post-route ECO
eco: $(RESULTS)/5_3_eco.odb

# Repair, detailed route and report, each in a session of its own
$(STAMPS)/eco: $(RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) $(TECH)/asap7.tcl flow/lib/common.tcl $(PARASITICS) flow/lib/eco.tcl \
	  flow/lib/eco_route.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/routing.tcl $(BLOCK_DIR)/eco.tcl \
	  flow/lib/gate_gaps.tcl flow/tech/asap7_gate_ends.tcl flow/lib/tip_gap_nets.py signoff/decks/tip_to_tip.drc flow/lib/eco_tip_rule.py

$(RESULTS)/5_3_eco_repaired.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS) $(REPORTS)
	$(RUN_OPENROAD) -log $(LOGS)/5_3_eco.log flow/lib/eco.tcl

# The router gets a guard rule for tip-to-tip gaps on M4 for the ECO's route only (flow/lib/eco_tip_rule.py).
ECO_TIP_RULE = $(OPENROAD) -python -no_init -no_splash -exit flow/lib/eco_tip_rule.py
$(RESULTS)/5_3_eco_routed.odb: $(RESULTS)/5_3_eco_repaired.odb
	ECO_TIP_RULE=add ECO_TIP_IN=$< ECO_TIP_OUT=$(RESULTS)/5_3_eco_ruled.odb ECO_TIP_ID=$(RESULTS)/5_3_eco_rule.id \
	  $(ECO_TIP_RULE) > $(LOGS)/5_3_eco_rule_add.log 2>&1 || { cat $(LOGS)/5_3_eco_rule_add.log; exit 1; }
	$(RUN_OPENROAD) -log $(LOGS)/5_3_eco_route.log flow/lib/eco_route.tcl
	ECO_TIP_RULE=remove ECO_TIP_IN=$(RESULTS)/5_3_eco_routed_ruled.odb ECO_TIP_OUT=$@ ECO_TIP_ID=$(RESULTS)/5_3_eco_rule.id \
	  $(ECO_TIP_RULE) > $(LOGS)/5_3_eco_rule_remove.log 2>&1 || { cat $(LOGS)/5_3_eco_rule_remove.log; exit 1; }
	rm -f $(RESULTS)/5_3_eco_ruled.odb $(RESULTS)/5_3_eco_routed_ruled.odb

$(RESULTS)/5_3_eco.odb: $(RESULTS)/5_3_eco_routed.odb
	ECO_STEP=report $(RUN_OPENROAD) -log $(LOGS)/5_3_eco_report.log flow/lib/eco.tcl

# Final database, views and GDS
final: $(RESULTS)/6_final.gds

$(STAMPS)/final: $(RESULTS)/5_3_eco.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) $(TECH)/asap7.tcl flow/lib/common.tcl $(PARASITICS) flow/lib/final.tcl $(BLOCK_DIR)/setup.tcl

$(RESULTS)/6_final.odb: $(STAMPS)/final
	@mkdir -p $(LOGS) $(REPORTS)
	$(RUN_OPENROAD) -log $(LOGS)/6_final.log flow/lib/final.tcl

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.lef $(RESULTS)/6_final.sdc: \
  $(RESULTS)/6_final.odb
	@test -s $@

$(STAMPS)/gds: $(RESULTS)/6_final.odb FORCE
	@$(STAMP) $@ $(RESULTS)/6_final.def flow/lib/stream_gds.py $(TECH)/asap7.tcl

# The kit ships no layout for the fakeram macros, so their cells stay empty in the GDS.
$(RESULTS)/6_final.gds: $(STAMPS)/gds
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd in_def=$(RESULTS)/6_final.def -rd out=$(@:.gds=.tmp.gds) -rd top=$(DESIGN) \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd empty='fakeram.*' \
	  -rd lefs="$$(echo 'puts [concat $$tech(lef) $$tech(cell_lefs) $$tech(macro_lefs)]' | cat $(TECH)/asap7.tcl - | tclsh)" \
	  -rd gds="$$(echo 'puts $$tech(gds)' | cat $(TECH)/asap7.tcl - | tclsh)" > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

# Hand-off views
HANDOFF_MODES := func scan_shift
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef)
MODE_SDC_func       := $(SDC)
MODE_SDC_scan_shift := $(SCAN_SDC)
RUN_HANDOFF = HANDOFF_DIR=$(abspath $(HANDOFF)) $(RUN_OPENROAD)

.PHONY: handoff-check

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the SPEF that sign-off extracts too.
$(HANDOFF)/$(DESIGN)_%.spef: $(RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v $(HANDOFF)/$(DESIGN).lef &: $(RESULTS)/6_final.odb \
  flow/lib/handoff_views.tcl
	@mkdir -p $(@D) $(LOGS)
	$(RUN_HANDOFF) -log $(LOGS)/6_handoff_views.log flow/lib/handoff_views.tcl

$(HANDOFF)/$(DESIGN)_%.sdc: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/lib/handoff_sdc.tcl $(SDC_FILES)
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	MODE=$* MODE_SDC_FILE=$(abspath $(MODE_SDC_$*)) OUT=$(abspath $@.tmp) \
	  $(RUN_HANDOFF) -log $(LOGS)/6_handoff_sdc_$*.log flow/lib/handoff_sdc.tcl
	mv $@.tmp $@

# One corner a session, from the hand-off's own functional constraints
$(HANDOFF)/$(DESIGN)_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(HANDOFF)/$(DESIGN)_func.sdc \
  $(HANDOFF)/$(DESIGN).lef flow/lib/timing_model.tcl flow/lib/handoff_liberty.py
	@mkdir -p $(LOGS)
	CORNER=$* OUT=$(abspath $@.model) MODEL_SDC_FILE=$(abspath $(HANDOFF)/$(DESIGN)_func.sdc) \
	  $(RUN_OPENROAD) -log $(LOGS)/6_model_$*.log flow/lib/timing_model.tcl
	$(PYTHON) flow/lib/handoff_liberty.py $@.model $@.tmp --lef $(HANDOFF)/$(DESIGN).lef \
	  --voltage "$$(echo 'puts $$tech(voltage,$*)' | cat $(TECH)/asap7.tcl - | tclsh)"
	rm $@.model
	mv $@.tmp $@

# Read-back of every view, and the models' port-to-register timing against the routed database
HANDOFF_CHECK := $(WORK)/handoff_check
STA           ?= sta
COMPARED_PORTS := prim_valid core_clk prim_data[0] core_clk prim_data[127] core_clk axi_awready core_clk \
  axi_wready core_clk axi_bvalid core_clk ahb_sel fabric_clk ahb_addr[0] fabric_clk \
  ahb_wdata[31] fabric_clk

handoff-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK) $(LOGS)
	for corner in $(CORNERS); do \
	  CORNER=$$corner OUT=$(abspath $(HANDOFF_CHECK))/compare_$$corner.txt MODE_SDC_FILE=$(abspath $(HANDOFF)/$(DESIGN)_func.sdc) \
	    PORTS="$(COMPARED_PORTS)" $(RUN_OPENROAD) -log $(LOGS)/6_handoff_compare_$$corner.log flow/lib/handoff_compare.tcl \
	    || exit 1; \
	done
	$(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --def $(RESULTS)/6_final.def --top $(DESIGN) \
	  --corners "$(CORNERS)" --modes "$(HANDOFF_MODES)" --layer-map $(TECH)/asap7.map --tech $(TECH)/asap7.tcl \
	  --sta "$(STA) -no_init -no_splash -exit -threads $(THREADS)" --work $(HANDOFF_CHECK)

# Pictures of the congestion map at global route and of the final layout
$(STAMPS)/congestion_map: $(RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/lib/congestion_map.tcl flow/lib/heatmap_png.py

$(RESULTS)/5_1_congestion.png: $(STAMPS)/congestion_map
	IMAGE_DB=$(RESULTS_DIR)/5_1_grt.odb IMAGE_OUT=$(abspath $(REPORTS)/5_1_congestion_map.csv) QT_QPA_PLATFORM=offscreen \
	  timeout 1800 $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) flow/lib/congestion_map.tcl > $(LOGS)/5_1_map.log 2>&1
	$(PYTHON) flow/lib/heatmap_png.py $(REPORTS)/5_1_congestion_map.csv $@ > $(REPORTS)/5_1_congestion_map.txt
	@cat $(REPORTS)/5_1_congestion_map.txt

$(STAMPS)/final_image: $(RESULTS)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/lib/image.tcl

$(RESULTS)/6_final.png: $(STAMPS)/final_image
	IMAGE_DB=$(RESULTS_DIR)/6_final.odb IMAGE_OUT=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) -log $(LOGS)/6_image.log flow/lib/image.tcl

images: $(RESULTS)/5_1_congestion.png $(RESULTS)/6_final.png

include flow/checks.mk
