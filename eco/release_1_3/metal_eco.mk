# Tile binner: release 1.3's metal-only ECO on the release 1.2 base, included by the Makefile

.PHONY: eco-synth eco-patch eco-layout

ECO_RESULTS := $(BUILD)/$(DESIGN)_eco
ECO_WORK    := $(BUILD)/flow/$(DESIGN)_eco
ECO_REPORTS := $(ECO_WORK)/reports
ECO_LOGS    := $(ECO_WORK)/logs
ECO_LOGIC   := eco/release_1_3_logic.v
ECO_TOP     := release_1_3_logic
ECO_SETTINGS := flow/$(DESIGN)/eco_1_3.tcl

# The gate types of the spare groups (flow/binner/spares.tcl), the only cells that the patch may use
ECO_CELLS := NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L \
  XOR2x1_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Patched RTL, synthesised as release 1.2 was, for the equivalence of the ECO's netlist
ECO_SYNTH := $(BUILD)/eco/1_synth.v

eco-synth: $(ECO_SYNTH)

$(STAMPS)/eco_synth: $(BUILD)/eco/design.json $(TECH)/asap7.tcl FORCE
	@$(STAMP) $@ flow/lib/synth.tcl flow/lib/abc_speed.abc $(TECH)/asap7.tcl $(BUILD)/eco/design.json \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(BUILD)/eco/design.json"))["files"]))') -- $(DESIGN)

$(ECO_SYNTH): $(STAMPS)/eco_synth
	@mkdir -p $(ECO_LOGS) $(BUILD)/eco/reports
	TOP=$(DESIGN) OUT=$(abspath $@.tmp) REPORTS=$(abspath $(BUILD)/eco/reports) \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(BUILD)/eco/design.json"))["files"]))')" \
	  $(YOSYS) -q -l $(ECO_LOGS)/1_synth.log -c flow/lib/synth.tcl
	mv $@.tmp $@

# Patch logic on the spare types
eco-patch: $(ECO_WORK)/patch_cells.txt

$(STAMPS)/eco_patch: $(TECH)/asap7.tcl FORCE
	@$(STAMP) $@ $(ECO_LOGIC) flow/lib/eco_synth.tcl scripts/eco_patch_cells.py $(TECH)/asap7.tcl -- $(ECO_CELLS)

$(ECO_WORK)/patch_cells.txt: $(STAMPS)/eco_patch
	@mkdir -p $(ECO_WORK)/patch $(ECO_LOGS)
	TOP=$(ECO_TOP) ECO_CELLS="$(ECO_CELLS)" ECO_LOGIC=$(ECO_LOGIC) ECO_LIBERTY=$(ECO_WORK)/patch/spare_cells.lib \
	  ECO_STAT=$(ECO_WORK)/patch/stat.txt ECO_JSON=$(ECO_WORK)/patch/patch.json ECO_NETLIST=$(ECO_WORK)/patch/patch.v \
	  $(YOSYS) -q -l $(ECO_LOGS)/7_0_patch.log -c flow/lib/eco_synth.tcl
	$(PYTHON) scripts/eco_patch_cells.py $(ECO_WORK)/patch/patch.json $@.tmp --top $(ECO_TOP) --allowed "$(ECO_CELLS)"
	mv $@.tmp $@

# Layout: the patch on the base's spares, the detailed route of the changed nets, and the final views
# The post-route ECO's router session and the final stage run unchanged on the ECO's own folders.
RUN_ECO = RESULTS_DIR=$(abspath $(ECO_RESULTS)) REPORTS=$(abspath $(ECO_REPORTS)) $(RUN_OPENROAD)

eco-layout: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco_layout: $(RESULTS)/6_final.odb $(ECO_WORK)/patch_cells.txt FORCE
	@$(STAMP) $@ $(RESULTS)/6_final.odb $(ECO_WORK)/patch_cells.txt $(SDC_FILES) $(TECH)/asap7.tcl flow/lib/common.tcl flow/lib/metal_eco.tcl flow/lib/eco_route.tcl \
	  flow/lib/final.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/routing.tcl $(BLOCK_DIR)/eco.tcl $(ECO_SETTINGS)

$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco_layout
	@rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_BASE_DB=$(abspath $(RESULTS)/6_final.odb) ECO_SETTINGS=$(abspath $(ECO_SETTINGS)) \
	  ECO_PATCH_CELLS=$(abspath $(ECO_WORK)/patch_cells.txt) \
	  $(RUN_ECO) -log $(ECO_LOGS)/7_1_eco.log flow/lib/metal_eco.tcl
	$(RUN_ECO) -log $(ECO_LOGS)/7_2_eco_route.log flow/lib/eco_route.tcl
	cp $(ECO_RESULTS)/5_3_eco_routed.odb $(ECO_RESULTS)/5_3_eco.odb
	$(RUN_ECO) -log $(ECO_LOGS)/7_3_final.log flow/lib/final.tcl

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd in_def=$(ECO_RESULTS)/6_final.def -rd out=$(@:.gds=.tmp.gds) \
	  -rd top=$(DESIGN) -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd empty='fakeram.*' \
	  -rd lefs="$$(echo 'puts [concat $$tech(lef) $$tech(cell_lefs) $$tech(macro_lefs)]' | cat $(TECH)/asap7.tcl - | tclsh)" \
	  -rd gds="$$(echo 'puts $$tech(gds)' | cat $(TECH)/asap7.tcl - | tclsh)" > $(ECO_LOGS)/7_4_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/7_4_gds.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

# Hand-off views and the project's own checks on the ECO's layout
# The targets of the final stage and the hand-off run again on the ECO's folders. The ECO's final views are
# taken as they are (-o), and the base's stage databases stand in its folder for the utilization and
# correlation checks, since the ECO starts from them. The reset run reads the patched RTL.
ECO_HANDOFF := $(BUILD)/handoff_eco
ECO_CHECKS  := $(BUILD)/checks_eco
ECO_FINAL   := $(foreach ext,odb def v spef sdc lef gds,$(ECO_RESULTS)/6_final.$(ext))
ECO_MAKE     = $(MAKE) RESULTS=$(ECO_RESULTS) WORK=$(ECO_WORK) HANDOFF=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_CHECKS) \
  $(foreach file,$(ECO_FINAL),-o $(file))

.PHONY: eco-handoff eco-checks

eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(ECO_MAKE) handoff handoff-check

eco-checks: $(ECO_RESULTS)/6_final.gds $(BUILD)/eco/design.json
	for stage in 2_floorplan 3_place 4_cts 5_1_grt 5_route; do \
	  ln -sfn $(abspath $(RESULTS))/$$stage.odb $(ECO_RESULTS)/$$stage.odb; \
	done
	DESIGN_JSON=$(BUILD)/eco/design.json $(ECO_MAKE) layout-checks
