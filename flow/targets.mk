# OWN CHECKS OF TIMING AND TARGETS
# The checks read each level's final files and never build them, so a
# missing file fails.
TARGETS          ?= $(BUILD)/targets
TARGETS_TOP_DIR  ?= $(TOP)/final
TARGETS_TILE_DIR ?= $(TILE)/final
TARGETS_SDC_DIR  ?= constraints
TARGETS_CORNERS  := slow fast
TARGETS_MODES    := func shift capture

# Each block of the top keeps the floorplan's halo of 4.8 um beside it and
# one row above and below.
TARGETS_TOP_HALO := 4.8 3.78

FLAT_ENV = FLAT_DIR=$(TARGETS)/flat FLAT_CORNER=$$corner \
           FLAT_TOP_NETLIST=$(TARGETS_TOP_DIR)/tg_top.v FLAT_TOP_SPEF=$(TARGETS_TOP_DIR)/tg_top_$$corner.spef \
           FLAT_TILE_NETLIST=$(TARGETS_TILE_DIR)/tg_tile.v FLAT_TILE_SPEF=$(TARGETS_TILE_DIR)/tg_tile_$$corner.spef

# A run fails on its exit status. One that stops before its summary line
# gets a FAIL line of its own, so that no item is lost from the list.
define run_check
$(2) $(LAYOUT) $(1) > $(3) 2>&1 || status=1; \
grep -E '^(PASS|FAIL) ' $(3) || true; \
grep -q '^$(4)' $(3) || { echo "FAIL $(1) stopped: $$(grep -m1 -E 'Error|ERROR' $(3)) (log $(3))"; status=1; }
endef

.PHONY: check-flat-timing check-targets targets-interim targets-help
check-flat-timing:
	@mkdir -p $(TARGETS)/logs
	@status=0; \
	for mode in $(TARGETS_MODES); do for corner in $(TARGETS_CORNERS); do \
	    $(call run_check,flow/flat_timing.tcl,$(FLAT_ENV) FLAT_MODE=$$mode FLAT_SDC=$(TARGETS_SDC_DIR)/tg_top.$$mode.sdc,$(TARGETS)/logs/flat_$${mode}_$$corner.log,flat timing); \
	done; done; \
	exit $$status

# The tile goes first, because the top's block-wide hold figure counts the
# tile's cells.
TILE_LEVEL_ENV = LEVEL_DESIGN=tg_tile TARGETS_DIR=$(TARGETS) LEVEL_LEFS= LEVEL_DEF=$(TARGETS_TILE_DIR)/tg_tile.def \
                 LEVEL_UTILIZATION=68 LEVEL_HALO="0 0"
TOP_LEVEL_ENV  = LEVEL_DESIGN=tg_top TARGETS_DIR=$(TARGETS) LEVEL_LEFS="$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)" \
                 LEVEL_DEF=$(TARGETS_TOP_DIR)/tg_top.def LEVEL_UTILIZATION=62 LEVEL_HALO="$(TARGETS_TOP_HALO)" \
                 LEVEL_CHANNEL_MAX=25

check-targets:
	@mkdir -p $(TARGETS)/logs
	@status=0; \
	$(call run_check,flow/targets_level.tcl,$(TILE_LEVEL_ENV),$(TARGETS)/logs/level_tg_tile.log,level targets); \
	$(call run_check,flow/targets_level.tcl,$(TOP_LEVEL_ENV),$(TARGETS)/logs/level_tg_top.log,level targets); \
	for corner in $(TARGETS_CORNERS); do \
	    $(call run_check,flow/targets_flat.tcl,$(FLAT_ENV) FLAT_SDC=$(TARGETS_SDC_DIR)/tg_top.func.sdc,$(TARGETS)/logs/targets_$$corner.log,flat targets); \
	done; \
	exit $$status

# Until the top is routed, a stage of it stands in for its final files
# (make targets-interim, then a check with TARGETS_TOP_DIR set to
# $(TARGETS)/tg_top_STAGE). The stage is copied first, so that a run of the
# top's flow cannot change it halfway.
TARGETS_STAGE ?= 5_1_global_route
targets-interim:
	@mkdir -p $(TARGETS)/logs $(TARGETS)/tg_top_$(TARGETS_STAGE)
	cp $(TOP)/$(TARGETS_STAGE).odb $(TARGETS)/tg_top_$(TARGETS_STAGE)/stage.odb
	VIEW_DESIGN=tg_top VIEW_DIR=$(TARGETS)/tg_top_$(TARGETS_STAGE) VIEW_DB=$(TARGETS)/tg_top_$(TARGETS_STAGE)/stage.odb \
	$(LAYOUT) flow/interim_views.tcl 2>&1 | tee $(TARGETS)/logs/interim_$(TARGETS_STAGE).log

help: targets-help
targets-help:
	@echo "make check-flat-timing flat setup and hold of the top with the tiles, per mode and corner"
	@echo "make check-targets     clock tree, edge outputs, hold buffers, utilization and tile channels"
	@echo "make targets-interim   views of a stage of the top (TARGETS_STAGE) for the two checks above"
