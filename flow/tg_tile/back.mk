# TILE BACK END
# Clock tree, routing, ECO, fill and the hand-off views of the tile, from
# the placed database of tile-place.
FAST_LIB  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_LYT   := $(PLATFORM_DIR)/sg13g2.lyt
KIT_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
RC_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules
TILE_BACK := $(TILE_SETUP) $(FAST_LIB)
TILE_FINAL := $(TILE)/final
TILE_VIEWS := $(TILE)/views

# Detailed routing runs on eight threads.
ROUTE_CORES ?= 8

# With TILE_LAYOUT_BASE set (the default) these stages are release 1.4's,
# and the last one is the metal-only change (flow/metal_eco.mk).
ifeq ($(TILE_LAYOUT_BASE),)
$(TILE)/4_1_cts.stamp: $(TILE)/3_3_spares.odb $(TILE_BACK) flow/tg_tile/cts.tcl FORCE
	$(stamp)

$(TILE)/5_1_global_route.stamp: $(TILE)/4_1_cts.odb $(TILE_BACK) flow/tg_tile/route.tcl FORCE
	$(stamp)

$(TILE)/5_2_detailed_route.stamp: $(TILE)/5_1_global_route.odb $(TILE_BACK) flow/tg_tile/route.tcl FORCE
	$(stamp)

# The ECO passes the routed database on unchanged when nothing misses, and
# reads the shift constraints besides the flow's own.
$(TILE)/5_3_eco.stamp: $(TILE)/5_2_detailed_route.odb $(TILE)/5_2_detailed_route.def $(TILE_BACK) $(RC_RULES) \
                       constraints/tg_tile.shift.sdc flow/lib/eco.tcl flow/tg_tile/eco.tcl FORCE
	$(stamp)

$(TILE)/6_final.stamp: $(TILE)/5_3_eco.odb $(TILE)/reports/3_3_spares.txt $(TILE_BACK) $(RC_RULES) flow/tg_tile/finish.tcl FORCE
	$(stamp)

# One stage of the back end: STAGE.odb, STAGE.def and any further results
# from flow/tg_tile/SCRIPT.tcl, run with the settings given as a fourth
# argument.
define tile_back_stage
$(TILE)/$(1).odb $(TILE)/$(1).def $(3) &: $(TILE)/$(1).stamp
	@mkdir -p $(TILE)/logs
	$(TILE_ENV) $(4) $(LAYOUT) flow/tg_tile/$(2).tcl 2>&1 | tee $(TILE)/logs/$(1).log
endef
$(eval $(call tile_back_stage,4_1_cts,cts))
$(eval $(call tile_back_stage,5_1_global_route,route,,ROUTE_STAGE=5_1_global_route))
$(eval $(call tile_back_stage,5_2_detailed_route,route,,ROUTE_STAGE=5_2_detailed_route NUM_CORES=$(ROUTE_CORES)))
$(eval $(call tile_back_stage,5_3_eco,eco,$(TILE)/reports/5_3_eco.txt,NUM_CORES=$(ROUTE_CORES)))
$(eval $(call tile_back_stage,6_final,finish,$(TILE_FINAL)/tg_tile.def $(TILE_FINAL)/tg_tile.v \
    $(TILE_FINAL)/tg_tile_slow.spef $(TILE_FINAL)/tg_tile_typ.spef $(TILE_FINAL)/tg_tile_fast.spef))
endif

# GDS
# KLayout streams the final DEF with the kit's cell layouts.
$(TILE)/gds.stamp: $(TILE_FINAL)/tg_tile.def $(TECH_LEF) $(CELL_LEF) $(KIT_LYT) $(KIT_GDS) flow/lib/def2gds.py FORCE
	$(stamp)

$(TILE_FINAL)/tg_tile.gds: $(TILE)/gds.stamp
	klayout -zz -r flow/lib/def2gds.py -rd tech=$(KIT_LYT) -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF))" \
	    -rd cells=$(KIT_GDS) -rd def_file=$(TILE_FINAL)/tg_tile.def -rd gds_file=$@ 2>&1 | tee $(TILE)/logs/gds.log

# TIMING VIEWS AND ABSTRACT
# Each corner's view is written in a session of its own; the typical
# session also writes the abstract.
$(TILE)/views.stamp: $(TILE)/6_final.odb $(TILE_FINAL)/tg_tile_slow.spef $(TILE_FINAL)/tg_tile_typ.spef \
                     $(TILE_FINAL)/tg_tile_fast.spef $(TILE_SETUP) $(FAST_LIB) $(TYP_LIB) flow/tg_tile/views.tcl FORCE
	$(stamp)

TILE_VIEW_FILES := $(TILE_VIEWS)/tg_tile.lef $(TILE_VIEWS)/tg_tile_slow.lib \
                   $(TILE_VIEWS)/tg_tile_typ.lib $(TILE_VIEWS)/tg_tile_fast.lib
$(TILE_VIEW_FILES) &: $(TILE)/views.stamp
	@mkdir -p $(TILE)/logs
	for corner in typ slow fast; do \
	    $(TILE_ENV) VIEW_CORNER=$$corner $(LAYOUT) flow/tg_tile/views.tcl 2>&1 | tee $(TILE)/logs/views_$$corner.log; \
	done

# PICTURE
$(TILE)/reports/tile_final.png: $(TILE_FINAL)/tg_tile.def flow/lib/image.tcl
	@mkdir -p $(@D) $(TILE)/logs
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=1.0 TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/lib/image.tcl > $(TILE)/logs/tile_final_image.log 2>&1

# AREA ACCOUNT
# The cells of the routed tile by unit and by class, against the floorplan.
# The rule reads both stages as they stand and never builds them.
TILE_AREA := $(TILE)/reports/6_final_area_account.txt

$(TILE_AREA): FORCE
	@mkdir -p $(@D)
	python3 flow/area_account.py $(CELL_LEF) $(TILE)/1_floorplan.def $(TILE)/6_final.def > $@
	cat $@

.PHONY: tile-cts tile-global-route tile-route tile-eco tile-final tile-gds tile-views tile-image tile-area tile-signoff
tile-cts: $(TILE)/4_1_cts.def
tile-global-route: $(TILE)/5_1_global_route.def
tile-route: $(TILE)/5_2_detailed_route.def
tile-eco: $(TILE)/5_3_eco.def
tile-final: $(TILE_FINAL)/tg_tile.def $(TILE_FINAL)/tg_tile.gds
tile-gds: $(TILE_FINAL)/tg_tile.gds
tile-views: $(TILE_VIEW_FILES)
tile-image: $(TILE)/reports/tile_final.png
tile-area: $(TILE_AREA)

# The full sign-off of the tile takes tens of minutes.
tile-signoff: $(TILE_FINAL)/tg_tile.def $(TILE_FINAL)/tg_tile.gds $(TILE)/synth/tg_tile.v
	signoff run signoff/tg_tile.toml --out $(BUILD)/signoff/tg_tile -j 8
