# TOP BACK END
# Clock tree, routing, ECO, fill, GDS and picture of the top, from the
# placed database of top-place. The kit's views and the tile's rules come
# from flow/tg_tile/back.mk.
TOP_FINAL := $(TOP)/final
TOP_MACRO_FAST_LIBS := $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                       $(TILE)/views/tg_tile_fast.lib
TOP_BACK := $(TOP_SETUP) $(FAST_LIB) $(TOP_MACRO_LIBS) $(TOP_MACRO_FAST_LIBS)
TOP_SRAM_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
TOP_SRAM_GDS := $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
TOP_TILE_GDS := $(TILE_FINAL)/tg_tile.gds

# Detailed routing runs on eight threads, every other step on NUM_CORES.
TOP_ROUTE_CORES := 8

$(TOP)/4_1_cts.stamp: $(TOP)/3_3_spares.odb $(TOP_BACK) flow/tg_top/cts.tcl FORCE
	$(stamp)

$(TOP)/5_1_global_route.stamp: $(TOP)/4_1_cts.odb $(TOP_BACK) flow/tg_top/route.tcl FORCE
	$(stamp)

$(TOP)/5_2_detailed_route.stamp: $(TOP)/5_1_global_route.odb $(TOP_BACK) flow/tg_top/route.tcl FORCE
	$(stamp)

# The ECO passes the routed database on unchanged when nothing misses, and
# reads the shift constraints besides the flow's own.
$(TOP)/5_3_eco.stamp: $(TOP)/5_2_detailed_route.odb $(TOP)/5_2_detailed_route.def $(TOP_BACK) $(RC_RULES) \
                      $(SDC_HELPER) constraints/tg_top.shift.sdc flow/lib/eco.tcl flow/tg_top/eco.tcl FORCE
	$(stamp)

$(TOP)/6_final.stamp: $(TOP)/5_3_eco.odb $(TOP)/reports/3_3_spares.txt $(TOP_BACK) $(RC_RULES) flow/tg_top/finish.tcl FORCE
	$(stamp)

# One stage of the back end: STAGE.odb, STAGE.def and any further results
# from flow/tg_top/SCRIPT.tcl, run with the settings given as a fourth
# argument.
define top_back_stage
$(TOP)/$(1).odb $(TOP)/$(1).def $(3) &: $(TOP)/$(1).stamp
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(4) $(LAYOUT) flow/tg_top/$(2).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef
$(eval $(call top_back_stage,4_1_cts,cts))
$(eval $(call top_back_stage,5_1_global_route,route,,ROUTE_STAGE=5_1_global_route))
$(eval $(call top_back_stage,5_2_detailed_route,route,,ROUTE_STAGE=5_2_detailed_route NUM_CORES=$(TOP_ROUTE_CORES)))
$(eval $(call top_back_stage,5_3_eco,eco,$(TOP)/reports/5_3_eco.txt,NUM_CORES=$(TOP_ROUTE_CORES)))
$(eval $(call top_back_stage,6_final,finish,$(TOP_FINAL)/tg_top.def $(TOP_FINAL)/tg_top.v \
    $(TOP_FINAL)/tg_top_slow.spef $(TOP_FINAL)/tg_top_typ.spef $(TOP_FINAL)/tg_top_fast.spef))

# GDS
# KLayout streams the final DEF with the layouts of the kit's cells, the
# SRAMs and the routed tile. The SRAMs' own layouts hold empty cells, which
# the merge script's check of every called cell takes for missing ones, so
# the top runs a copy that checks only the cells that the DEF places. The
# script itself stays as it is while the tile's GDS, signed off, is made
# with it.
TOP_DEF2GDS := $(TOP)/def2gds_placed.py
$(TOP_DEF2GDS): flow/lib/def2gds.py
	@mkdir -p $(@D)
	sed 's/in top.called_cells():/in top.each_child_cell():/' $< > $@
	grep -q 'top.each_child_cell()' $@

$(TOP)/gds.stamp: $(TOP_FINAL)/tg_top.def $(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF) \
                  $(KIT_LYT) $(KIT_GDS) $(TOP_SRAM_GDS) $(TOP_TILE_GDS) $(TOP_DEF2GDS) FORCE
	$(stamp)

$(TOP_FINAL)/tg_top.gds: $(TOP)/gds.stamp
	@mkdir -p $(TOP)/logs
	klayout -zz -r $(TOP_DEF2GDS) -rd tech=$(KIT_LYT) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF))" \
	    -rd cells="$(abspath $(KIT_GDS) $(TOP_SRAM_GDS) $(TOP_TILE_GDS))" \
	    -rd def_file=$(TOP_FINAL)/tg_top.def -rd gds_file=$@ 2>&1 | tee $(TOP)/logs/gds.log

# PICTURE
$(TOP)/reports/top_final.png: $(TOP_FINAL)/tg_top.def flow/tg_top/image.tcl
	@mkdir -p $(@D) $(TOP)/logs
	IMAGE_DEF=$< IMAGE_PNG=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/tg_top/image.tcl > $(TOP)/logs/top_final_image.log 2>&1

.PHONY: top-cts top-global-route top-route top-eco top-final top-gds top-final-image top-signoff
top-cts: $(TOP)/4_1_cts.def
top-global-route: $(TOP)/5_1_global_route.def
top-route: $(TOP)/5_2_detailed_route.def
top-eco: $(TOP)/5_3_eco.def
top-final: $(TOP_FINAL)/tg_top.def $(TOP_FINAL)/tg_top.gds
top-gds: $(TOP_FINAL)/tg_top.gds
top-final-image: $(TOP)/reports/top_final.png

# Layout and timing sign-off of the top take most of an hour.
top-signoff: $(TOP_FINAL)/tg_top.def $(TOP_FINAL)/tg_top.gds $(TOP)/synth/tg_top.v
	signoff run signoff/tg_top.toml --only layout,timing --out $(BUILD)/signoff/tg_top_lt -j 8

help: top-back-help
.PHONY: top-back-help
top-back-help:
	@echo "make top-cts         clock trunk and trees of the top, timing repair"
	@echo "make top-route       global and detailed routing of the top"
	@echo "make top-eco         repair of what the routed top misses, on its extracted timing"
	@echo "make top-final       fill, final database, DEF and GDS of the top"
	@echo "make top-final-image picture of the routed top"
