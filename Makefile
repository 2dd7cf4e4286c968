SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD        := build
# The tile is release 1.4.1's: release 1.4's routed tile with the metal-only
# change of eco/. TILE_LAYOUT_BASE= (empty) lays the tile's RTL out anew
# instead, which no release uses. The top is laid out from its RTL.
TILE_LAYOUT_BASE ?= release_1_4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR

SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT      := $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/setRC.tcl

# The constraints source sign-off's helper for port budgets.
SDC_HELPER := /opt/signoff/sdc.tcl
# The ECO's procedures enter only the ECO stages' stamps.
FLOW_LIB := $(sort $(filter-out flow/lib/eco.tcl flow/lib/metal_eco.tcl,$(wildcard flow/lib/*.tcl)))

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of all it reads, the tool
# versions and its settings. The stamp is rewritten only when that text
# changes, so a stage is redone after a real change of an input and never
# after a mere touch. Stages that read an earlier stage hash its result, so
# a rebuild that gives the same bytes stops there.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(STAMP_SETTINGS)'; \
	   sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# TILE
TILE     := $(BUILD)/tg_tile
TILE_RTL := $(addprefix rtl/,tg_tile.sv tg_clock_gate.sv tg_mode_registers.sv tg_prefetch_queue.sv \
              tg_group_control.sv tg_launch_pipeline.sv tg_edge_adder.sv tg_event_queue.sv \
              tg_channel_counters.sv tg_status_select.sv)
TILE_SDC := constraints/tg_tile.func.sdc
TILE_ENV := FLOW_DESIGN=tg_tile FLOW_BLOCK_DIR=flow/tg_tile FLOW_BUILD_DIR=$(TILE)

# The abstract that the top reads for each tile instance.
export TILE_LEF := $(TILE)/tg_tile.lef

$(TILE)/synth.stamp: STAMP_SETTINGS = $(SYNTH_DONT_USE)
$(TILE)/synth.stamp: $(TILE_RTL) $(TILE_SDC) $(SDC_HELPER) $(SLOW_LIB) $(TECH_LEF) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(TILE)/synth/tg_tile.v: $(TILE)/synth.stamp
	@mkdir -p $(@D)
	SYNTH_TOP=tg_tile SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_OUT=$(@D) SYNTH_NETLIST=$@ \
	SYNTH_LIBS=$(SLOW_LIB) SYNTH_TECH_LEF=$(TECH_LEF) \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

TILE_SETUP := $(FLOW_LIB) $(KIT) flow/tg_tile/setup.tcl $(TILE_SDC) $(SDC_HELPER)

# The stages below lay the tile out from its RTL. With TILE_LAYOUT_BASE set
# (the default) they are release 1.4's, copied from its rebuilt layout
# (flow/metal_eco.mk).
ifeq ($(TILE_LAYOUT_BASE),)
$(TILE)/1_floorplan.stamp: $(TILE)/synth/tg_tile.v $(TILE_SETUP) flow/tg_tile/floorplan.tcl \
                           flow/tg_tile/pins.tcl flow/tg_tile/north_pins.tsv flow/tg_tile/pdn.tcl FORCE
	$(stamp)

$(TILE)/2_scan.stamp: $(TILE)/1_floorplan.odb $(TILE_SETUP) flow/tg_tile/scan.tcl FORCE
	$(stamp)

$(TILE)/3_1_global_place.stamp: $(TILE)/2_scan.odb $(TILE_SETUP) flow/tg_tile/global_place.tcl FORCE
	$(stamp)

$(TILE)/3_2_place.stamp: $(TILE)/3_1_global_place.odb $(TILE_SETUP) flow/tg_tile/place.tcl FORCE
	$(stamp)

$(TILE)/3_3_spares.stamp: $(TILE)/3_2_place.odb $(TILE_SETUP) flow/lib/spare_sites.py flow/tg_tile/spares.tcl FORCE
	$(stamp)

# One layout stage: STAGE.odb, STAGE.def and any further results from
# flow/tg_tile/SCRIPT.tcl.
define tile_stage
$(TILE)/$(1).odb $(TILE)/$(1).def $(3) &: $(TILE)/$(1).stamp
	@mkdir -p $(TILE)/logs
	$(TILE_ENV) $(LAYOUT) flow/tg_tile/$(2).tcl 2>&1 | tee $(TILE)/logs/$(1).log
endef
$(eval $(call tile_stage,1_floorplan,floorplan))
$(eval $(call tile_stage,2_scan,scan))
$(eval $(call tile_stage,3_1_global_place,global_place,$(TILE)/reports/3_1_scan_chains.tsv))
$(eval $(call tile_stage,3_2_place,place,$(TILE_LEF)))
$(eval $(call tile_stage,3_3_spares,spares,$(TILE)/reports/3_3_spares.txt))
endif

# Pictures of the tile's stages, drawn by OpenROAD's viewer from the DEF.
$(TILE)/reports/%.png: $(TILE)/%.def flow/lib/image.tcl
	@mkdir -p $(@D) $(TILE)/logs
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=1.0 TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/lib/image.tcl > $(TILE)/logs/$*_image.log 2>&1

.PHONY: tile-synth tile-floorplan tile-place tile-lef tile-check tile-early tile-images
tile-synth: $(TILE)/synth/tg_tile.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-place: $(TILE)/3_2_place.def $(TILE)/3_3_spares.def $(TILE_LEF)
tile-lef: $(TILE_LEF)
tile-images: $(TILE)/reports/1_floorplan.png $(TILE)/reports/3_2_place.png

# Floorplan and scan targets of the placed tile, as CI holds them.
tile-check: $(TILE)/3_2_place.odb
	$(TILE_ENV) CHECK_STAGE=3_2_place $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(TILE)/logs/check.log

tile-early: $(TILE)/3_3_spares.def
	signoff run signoff/tg_tile.toml --early $(TILE)/3_3_spares.def

# TOP
-include flow/tg_top/top.mk

.PHONY: help
help:
	@echo "make tile-synth      synthesize tg_tile"
	@echo "make tile-floorplan  floorplan, pins and power grid of the tile"
	@echo "make tile-place      scan, placement and the tile's abstract ($(TILE_LEF))"
	@echo "make tile-check      floorplan and scan targets of the placed tile"
	@echo "make tile-early      early sign-off of the placed tile"
include flow/tg_tile/back.mk
include flow/tg_top/back.mk
include tests/checks.mk
include tests/mutants/mutants.mk
include tests/channels4.mk
include tests/lockstep.mk
include tests/lockstep_top.mk
include flow/targets.mk
include flow/handoff.mk
include flow/models.mk
include flow/base_1_4.mk
include flow/metal_eco.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# PICTURES FOR THE README
# doc/images holds reduced copies of the layout pictures that the flow draws.
.PHONY: doc-images
doc-images: $(TOP)/reports/top_final.png $(TILE)/reports/tile_final.png
	mkdir -p doc/images
	convert $(TOP)/reports/top_final.png -resize 720x -colors 64 -strip doc/images/tg_top_final.png
	convert $(TILE)/reports/tile_final.png -resize 300x -colors 64 -strip doc/images/tg_tile_final.png
