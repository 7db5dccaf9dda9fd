# Tile binner: build from RTL to the routed GDS, the hand-off views and sign-off on ASAP7

DESIGN    := binner
THREADS   ?= 4
PYTHON    ?= python3
YOSYS     ?= yosys
OPENROAD  ?= openroad
KLAYOUT   ?= klayout

BUILD     := build
TECH      := $(BUILD)/tech
WORK      := $(BUILD)/flow/$(DESIGN)
RESULTS   := $(BUILD)/$(DESIGN)
STAMPS    := $(WORK)/stamps
PLATFORM  := $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(shell $(PYTHON) flow/lib/rtl_files.py)
SDC       ?= constraints/binner_func.sdc
SDC_FILES ?= $(wildcard constraints/*.sdc)

export THREADS
export TECH_TCL   := $(abspath $(TECH)/asap7.tcl)
export FLOW_LIB   := $(abspath flow/lib)
export BLOCK_DIR  := $(abspath flow/$(DESIGN))
export RESULTS_DIR := $(abspath $(RESULTS))
export REPORTS    := $(abspath $(WORK)/reports)
export SDC_FILE   := $(abspath $(SDC))

STAMP = $(PYTHON) flow/lib/stamp.py
PARASITICS := $(wildcard flow/$(DESIGN)/parasitics.tcl)
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all tech synth floorplan place cts route final signoff units FORCE
all: place

# Technology set-up
KIT_FILES := $(PLATFORM)/config.mk $(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl \
             $(PLATFORM)/KLayout/asap7.lyt $(wildcard $(PLATFORM)/lef/*.lef) \
             $(wildcard $(PLATFORM)/lib/NLDM/*LVT*) $(wildcard $(PLATFORM)/lib/NLDM/fakeram*.lib)

tech: $(TECH)/asap7.tcl

$(STAMPS)/tech: FORCE
	@$(STAMP) $@ flow/tech/asap7.py $(KIT_FILES)

$(TECH)/asap7.tcl: $(STAMPS)/tech
	$(PYTHON) flow/tech/asap7.py --platform $(PLATFORM) --out $(TECH)

# Synthesis
synth: $(RESULTS)/1_synth.v

$(STAMPS)/synth: $(TECH)/asap7.tcl FORCE
	@$(STAMP) $@ flow/lib/synth.tcl flow/lib/abc_speed.abc $(TECH)/asap7.tcl $(RTL_FILES) -- $(DESIGN)

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(WORK)/logs $(RESULTS)
	TOP=$(DESIGN) OUT=$(abspath $@.tmp) RTL_FILES="$(RTL_FILES)" \
	  $(YOSYS) -q -l $(WORK)/logs/1_synth.log -c flow/lib/synth.tcl
	$(PYTHON) flow/lib/cell_count.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt
	mv $@.tmp $@

# Floorplan, scan swap and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(RESULTS)/1_synth.v FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/lib/common.tcl $(PARASITICS) flow/lib/scan.tcl flow/lib/floorplan.tcl \
	  flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/floorplan.tcl $(TECH)/asap7.tcl

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(WORK)/logs $(REPORTS)
	$(RUN_OPENROAD) -log $(WORK)/logs/2_1_floorplan.log flow/lib/floorplan.tcl

$(STAMPS)/pdn: $(RESULTS)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/lib/common.tcl $(PARASITICS) flow/lib/pdn.tcl flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/pdn.tcl \
	  $(TECH)/asap7.tcl

$(RESULTS)/2_floorplan.odb: $(STAMPS)/pdn
	$(RUN_OPENROAD) -log $(WORK)/logs/2_2_pdn.log flow/lib/pdn.tcl

# Placement
place: $(RESULTS)/3_place.odb $(RESULTS)/3_place.png $(WORK)/reports/3_congestion.txt

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/lib/common.tcl $(PARASITICS) flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/held_ties.tcl \
	  flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/margins.tcl flow/$(DESIGN)/spares.tcl $(TECH)/asap7.tcl

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(RUN_OPENROAD) -log $(WORK)/logs/3_place.log flow/lib/place.tcl

$(STAMPS)/congestion: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/common.tcl $(PARASITICS) flow/lib/congestion.tcl flow/$(DESIGN)/setup.tcl

$(WORK)/reports/3_congestion.txt: $(STAMPS)/congestion
	$(RUN_OPENROAD) -log $(WORK)/logs/3_congestion.log flow/lib/congestion.tcl

$(STAMPS)/image: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/image.tcl

$(RESULTS)/3_place.png: $(STAMPS)/image
	IMAGE_DB=$(RESULTS_DIR)/3_place.odb IMAGE_OUT=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) -log $(WORK)/logs/3_image.log flow/lib/image.tcl

# Later stages
include flow/late.mk

# Global placement alone, for the landing checks
include flow/ci.mk

# Sign-off: the command beside the project's own layout checks, the read-back of the hand-off views and the
# flow's deck on the whole die. Every part always runs, so that every miss is reported, and the target fails
# if any fails. The base's fingerprint is written first, for the release record and for a later metal-only ECO
# on this base.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Memory for the detailed router
# The route stage's router peaked at 42,083 MB (41.1 GiB) in run signoff_1_0b on 8 threads. The post-route
# ECO routes in a session that holds only the database, and on the same routed block its router peaked at
# 41,173 MB, against 47,145 MB when it shared the session with the timing data. The limit leaves about 10 %
# above the larger peak.
ROUTE_MEMORY_GIB := 46
ifneq ($(filter signoff route eco,$(MAKECMDGOALS)),)
  MACHINE_MEMORY_GIB := $(shell awk '/^(MemTotal|SwapTotal):/ {sum += $$2} END {printf "%d", sum / 1048576}' /proc/meminfo)
  ifeq ($(shell [ "$(MACHINE_MEMORY_GIB)" -ge $(ROUTE_MEMORY_GIB) ] 2>/dev/null && echo ok),)
    $(error this machine has $(MACHINE_MEMORY_GIB) GiB of memory and swap together, and the detailed router needs \
      $(ROUTE_MEMORY_GIB) GiB; add swap or use a larger machine)
  endif
endif

signoff: handoff
	@mkdir -p $(LOGS)
	$(MAKE) fingerprint
	status=0; \
	{ $(MAKE) layout-checks > $(LOGS)/layout_checks.log 2>&1; checks=$$?; \
	  $(MAKE) handoff-check > $(LOGS)/handoff_check.log 2>&1 && exit $$checks; } & own=$$!; \
	signoff run signoff/binner.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	$(MAKE) drc-whole-die > $(LOGS)/drc_whole_die.log 2>&1 || status=1; \
	$(MAKE) gap-checks > $(LOGS)/gap_checks.log 2>&1 || status=1; \
	cat $(LOGS)/layout_checks.log; \
	tail -n 30 $(LOGS)/handoff_check.log; \
	tail -n 40 $(LOGS)/drc_whole_die.log; \
	tail -n 40 $(LOGS)/gap_checks.log; \
	exit $$status

# Each RTL unit alone, for trial synthesis while the top is written
UNITS ?= $(filter-out binner_pkg,$(basename $(notdir $(wildcard rtl/*.sv))))
UNIT_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

units: $(foreach unit,$(UNITS),$(BUILD)/flow/units/$(unit)/synth.v)

$(BUILD)/flow/units/%/stamp: $(TECH)/asap7.tcl FORCE
	@$(STAMP) $@ flow/lib/synth.tcl flow/lib/abc_speed.abc $(TECH)/asap7.tcl $(UNIT_RTL) -- $*

$(BUILD)/flow/units/%/synth.v: $(BUILD)/flow/units/%/stamp
	TOP=$* OUT=$(abspath $@.tmp) REPORTS=$(abspath $(@D)) RTL_FILES="$(UNIT_RTL)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/lib/synth.tcl
	$(PYTHON) flow/lib/cell_count.py $(@D)/synth_stat.txt > $(@D)/cells.txt
	mv $@.tmp $@

FORCE:
.SECONDARY:
.DELETE_ON_ERROR:
