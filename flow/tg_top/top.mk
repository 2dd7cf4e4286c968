# TOP
TOP      := $(BUILD)/tg_top
TOP_RTL  := $(filter-out $(TILE_RTL),$(sort $(wildcard rtl/*.sv)))
TOP_SDC  := constraints/tg_top.func.sdc
# The routed tile's abstract and slow timing view, written by tile-views.
TOP_TILE_LEF ?= $(TILE)/views/tg_tile.lef
TOP_ENV  := FLOW_DESIGN=tg_top FLOW_BLOCK_DIR=flow/tg_top FLOW_BUILD_DIR=$(TOP) TILE_LEF=$(TOP_TILE_LEF)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACRO_LIBS := $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The tile's slow timing view, once the tile flow has written it.
export TILE_SLOW_LIB := $(TILE)/views/tg_tile_slow.lib

# The tile is a black box to the top's synthesis: only its ports are read.
$(TOP)/synth.stamp: STAMP_SETTINGS = $(SYNTH_DONT_USE)
$(TOP)/synth.stamp: $(TOP_RTL) rtl/tg_tile.sv $(TOP_SDC) tools/synth.tcl tools/top_synth.tcl tools/tools.mk FORCE
	$(stamp)

$(TOP)/synth/tg_top.v: $(TOP)/synth.stamp
	@mkdir -p $(@D)
	SYNTH_TOP=tg_top SYNTH_SOURCES="$(TOP_RTL) rtl/tg_tile.sv" SYNTH_BLACKBOX=tg_tile \
	SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(@D) SYNTH_NETLIST=$@ SYNTH_LIBS="$(SLOW_LIB) $(TOP_MACRO_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	$(SYNTH_TOOL) tools/top_synth.tcl 2>&1 | tee $(@D)/synth.log

TOP_SETUP := $(FLOW_LIB) flow/tg_top/setup.tcl $(TOP_SDC) $(TOP_TILE_LEF) $(TILE_SLOW_LIB)

$(TOP)/1_floorplan.stamp: $(TOP)/synth/tg_top.v $(TOP_SETUP) flow/tg_top/floorplan.tcl \
                          flow/tg_top/pins.tcl flow/tg_top/pdn.tcl FORCE
	$(stamp)

$(TOP)/2_scan.stamp: $(TOP)/1_floorplan.odb $(TOP_SETUP) flow/tg_top/scan.tcl FORCE
	$(stamp)

# The top's chains run on through the tile's, whose lengths come from the
# tile's chain report.
TOP_TILE_CHAINS := $(TILE)/reports/3_1_scan_chains.tsv

$(TOP)/3_1_global_place.stamp: $(TOP)/2_scan.odb $(TOP_SETUP) $(TOP_TILE_CHAINS) flow/tg_top/global_place.tcl FORCE
	$(stamp)

$(TOP)/3_2_place.stamp: $(TOP)/3_1_global_place.odb $(TOP_SETUP) flow/tg_top/place.tcl FORCE
	$(stamp)

$(TOP)/3_3_spares.stamp: $(TOP)/3_2_place.odb $(TOP_SETUP) flow/lib/spare_sites.py flow/tg_top/spares.tcl FORCE
	$(stamp)

define top_stage
$(TOP)/$(1).odb $(TOP)/$(1).def $(3) &: $(TOP)/$(1).stamp
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(LAYOUT) flow/tg_top/$(2).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef
$(eval $(call top_stage,1_floorplan,floorplan))
$(eval $(call top_stage,2_scan,scan))
$(eval $(call top_stage,3_1_global_place,global_place))
$(eval $(call top_stage,3_2_place,place))
$(eval $(call top_stage,3_3_spares,spares,$(TOP)/reports/3_3_spares.txt))

# A picture of a stage's DEF, drawn by OpenROAD's viewer.
$(TOP)/reports/%.png: $(TOP)/%.def flow/tg_top/image.tcl
	@mkdir -p $(@D) $(TOP)/logs
	IMAGE_DEF=$< IMAGE_PNG=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	MACRO_LEFS="$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(TOP_TILE_LEF)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/tg_top/image.tcl > $(TOP)/logs/$*_image.log 2>&1

.PHONY: top-synth top-floorplan top-place top-image top-early
top-synth: $(TOP)/synth/tg_top.v
top-floorplan: $(TOP)/1_floorplan.def $(TOP)/reports/1_floorplan.png
top-place: $(TOP)/3_2_place.def $(TOP)/3_3_spares.def $(TOP)/reports/3_2_place.png
top-image: $(TOP)/reports/3_2_place.png

top-early: $(TOP)/3_3_spares.def
	signoff run signoff/tg_top.toml --early $(TOP)/3_3_spares.def

help: top-help
.PHONY: top-help
top-help:
	@echo "make top-synth       synthesize tg_top, the tiles as black boxes"
	@echo "make top-floorplan   tiles, table macros, pins and power grid of the top"
	@echo "make top-place       scan, placement, timing and congestion of the top"
	@echo "make top-early       early sign-off of the placed top"

# Floorplan and scan targets of the placed top, as CI holds them.
TOP_CHECK_LOG ?= $(TOP)/logs/check.log

.PHONY: top-check top-check-help
top-check: $(TOP)/3_2_place.odb $(TOP_TILE_CHAINS)
	@mkdir -p $(dir $(TOP_CHECK_LOG))
	$(TOP_ENV) CHECK_STAGE=3_2_place $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(TOP_CHECK_LOG)

help: top-check-help
top-check-help:
	@echo "make top-check       floorplan and scan targets of the placed top"
