# METAL-ONLY REHEARSAL
# A metal-only change on each level's routed candidate, made in a build of
# its own that is never released. The candidate's files are read and
# hashed into the stamps but are no prerequisites, so a rehearsal never
# rebuilds or writes the candidate.
REHEARSAL      := $(BUILD)/rehearsal
REHEARSAL_TILE := $(REHEARSAL)/tg_tile
REHEARSAL_TOP  := $(REHEARSAL)/tg_top

TILE_CANDIDATE := $(TILE)/6_final.odb $(TILE_FINAL)/tg_tile_slow.spef $(TILE_FINAL)/tg_tile_fast.spef
TOP_CANDIDATE  := $(TOP)/6_final.odb $(TOP_FINAL)/tg_top_slow.spef $(TOP_FINAL)/tg_top_fast.spef \
                  $(TILE_VIEWS)/tg_tile.lef $(TILE_VIEWS)/tg_tile_slow.lib $(TILE_VIEWS)/tg_tile_fast.lib \
                  $(TILE_FINAL)/tg_tile.gds

# $(call candidate_ready,FILES) stops make when a file of the candidate is
# missing, and $(call candidate_hashes,FILES) gives their hashes.
candidate_ready  = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error $(file) is missing: build the candidate first)))
candidate_hashes = $(call candidate_ready,$(1))$(shell sha256sum $(1))

# TILE
REHEARSAL_TILE_FINAL := $(REHEARSAL_TILE)/final
REHEARSAL_TILE_ENV   := FLOW_DESIGN=tg_tile FLOW_BLOCK_DIR=flow/tg_tile FLOW_BUILD_DIR=$(REHEARSAL_TILE)

$(REHEARSAL_TILE)/metal_eco.stamp: STAMP_SETTINGS = $(call candidate_hashes,$(TILE_CANDIDATE))
$(REHEARSAL_TILE)/metal_eco.stamp: eco/rehearsal_tile.txt $(TILE_BACK) $(RC_RULES) flow/lib/eco.tcl flow/lib/metal_eco.tcl \
                                   flow/tg_tile/metal_eco.tcl FORCE
	$(stamp)

REHEARSAL_TILE_FILES := $(REHEARSAL_TILE)/6_final.odb $(REHEARSAL_TILE_FINAL)/tg_tile.def $(REHEARSAL_TILE_FINAL)/tg_tile.v \
                        $(foreach corner,typ slow fast,$(REHEARSAL_TILE_FINAL)/tg_tile_$(corner).spef) \
                        $(REHEARSAL_TILE)/reports/metal_eco.txt
$(REHEARSAL_TILE_FILES) &: $(REHEARSAL_TILE)/metal_eco.stamp
	@mkdir -p $(REHEARSAL_TILE)/logs
	$(REHEARSAL_TILE_ENV) METAL_ECO_START=$(TILE) METAL_ECO_CHANGES=eco/rehearsal_tile.txt \
	$(LAYOUT) flow/tg_tile/metal_eco.tcl 2>&1 | tee $(REHEARSAL_TILE)/logs/metal_eco.log

$(REHEARSAL_TILE)/gds.stamp: $(REHEARSAL_TILE_FINAL)/tg_tile.def $(TECH_LEF) $(CELL_LEF) $(KIT_LYT) $(KIT_GDS) \
                             flow/lib/def2gds.py FORCE
	$(stamp)

$(REHEARSAL_TILE_FINAL)/tg_tile.gds: $(REHEARSAL_TILE)/gds.stamp
	klayout -zz -r flow/lib/def2gds.py -rd tech=$(KIT_LYT) -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF))" \
	    -rd cells=$(KIT_GDS) -rd def_file=$(REHEARSAL_TILE_FINAL)/tg_tile.def -rd gds_file=$@ \
	    2>&1 | tee $(REHEARSAL_TILE)/logs/gds.log

# Timing views and abstract, a corner a session, as the tile's own.
$(REHEARSAL_TILE)/views.stamp: $(REHEARSAL_TILE)/6_final.odb \
                               $(foreach corner,typ slow fast,$(REHEARSAL_TILE_FINAL)/tg_tile_$(corner).spef) \
                               $(TILE_SETUP) $(FAST_LIB) $(TYP_LIB) flow/tg_tile/views.tcl FORCE
	$(stamp)

REHEARSAL_TILE_VIEWS := $(REHEARSAL_TILE)/views/tg_tile.lef \
                        $(foreach corner,typ slow fast,$(REHEARSAL_TILE)/views/tg_tile_$(corner).lib)
$(REHEARSAL_TILE_VIEWS) &: $(REHEARSAL_TILE)/views.stamp
	for corner in typ slow fast; do \
	    $(REHEARSAL_TILE_ENV) VIEW_CORNER=$$corner $(LAYOUT) flow/tg_tile/views.tcl \
	        2>&1 | tee $(REHEARSAL_TILE)/logs/views_$$corner.log; \
	done

# TOP
# The revision change comes with its RTL: the patch is applied to a copy of
# rtl/ and model/, and the copy is synthesized by the top's recipe for the
# equivalence check of the rehearsal.
REHEARSAL_SOURCE  := $(REHEARSAL_TOP)/source
REHEARSAL_TOP_RTL := $(patsubst rtl/%,$(REHEARSAL_SOURCE)/rtl/%,$(TOP_RTL) rtl/tg_tile.sv)
REHEARSAL_MODEL   := $(REHEARSAL_SOURCE)/model/tg_model.sv

$(REHEARSAL_SOURCE)/patch.stamp: eco/rehearsal_top.patch $(TOP_RTL) rtl/tg_tile.sv model/tg_model.sv FORCE
	$(stamp)

$(REHEARSAL_TOP_RTL) $(REHEARSAL_MODEL) &: $(REHEARSAL_SOURCE)/patch.stamp
	rm -rf $(REHEARSAL_SOURCE)/rtl $(REHEARSAL_SOURCE)/model
	mkdir -p $(REHEARSAL_SOURCE)/rtl $(REHEARSAL_SOURCE)/model
	cp rtl/*.sv $(REHEARSAL_SOURCE)/rtl/
	cp model/tg_model.sv $(REHEARSAL_SOURCE)/model/
	patch -p1 -d $(REHEARSAL_SOURCE) --no-backup-if-mismatch < eco/rehearsal_top.patch

# The rehearsal's design file is design.json on the patched copy.
$(REHEARSAL_TOP)/design.json: design.json
	@mkdir -p $(@D)
	sed 's|"rtl/|"$(REHEARSAL_SOURCE)/rtl/|; s|"model/|"$(REHEARSAL_SOURCE)/model/|' $< > $@
	@if grep -n '"\(rtl\|model\)/' $@; then echo "$@ still names the files above in rtl/ or model/"; exit 1; fi

$(REHEARSAL_TOP)/synth.stamp: STAMP_SETTINGS = $(SYNTH_DONT_USE)
$(REHEARSAL_TOP)/synth.stamp: $(REHEARSAL_TOP_RTL) $(TOP_SDC) $(SDC_HELPER) $(SLOW_LIB) $(TOP_MACRO_LIBS) $(TECH_LEF) \
                              tools/synth.tcl tools/top_synth.tcl tools/tools.mk FORCE
	$(stamp)

$(REHEARSAL_TOP)/synth/tg_top.v: $(REHEARSAL_TOP)/synth.stamp
	@mkdir -p $(@D)
	SYNTH_TOP=tg_top SYNTH_SOURCES="$(REHEARSAL_TOP_RTL)" SYNTH_BLACKBOX=tg_tile \
	SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(@D) SYNTH_NETLIST=$@ SYNTH_LIBS="$(SLOW_LIB) $(TOP_MACRO_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	$(SYNTH_TOOL) tools/top_synth.tcl 2>&1 | tee $(@D)/synth.log

# The top reads the candidate's tile, as the top's own flow does.
REHEARSAL_TOP_FINAL := $(REHEARSAL_TOP)/final
REHEARSAL_TOP_ENV   := FLOW_DESIGN=tg_top FLOW_BLOCK_DIR=flow/tg_top FLOW_BUILD_DIR=$(REHEARSAL_TOP) TILE_LEF=$(TOP_TILE_LEF)
REHEARSAL_TOP_SETUP := $(filter-out $(TILE)/%,$(TOP_BACK)) $(KIT) $(SDC_HELPER) $(TOP_SRAM_LEFS) $(RC_RULES)

$(REHEARSAL_TOP)/metal_eco.stamp: STAMP_SETTINGS = $(call candidate_hashes,$(TOP_CANDIDATE))
$(REHEARSAL_TOP)/metal_eco.stamp: eco/rehearsal_top.txt $(REHEARSAL_TOP_SETUP) flow/lib/eco.tcl flow/lib/metal_eco.tcl \
                                  flow/tg_top/metal_eco.tcl FORCE
	$(stamp)

REHEARSAL_TOP_FILES := $(REHEARSAL_TOP)/6_final.odb $(REHEARSAL_TOP_FINAL)/tg_top.def $(REHEARSAL_TOP_FINAL)/tg_top.v \
                       $(foreach corner,typ slow fast,$(REHEARSAL_TOP_FINAL)/tg_top_$(corner).spef) \
                       $(REHEARSAL_TOP)/reports/metal_eco.txt
$(REHEARSAL_TOP_FILES) &: $(REHEARSAL_TOP)/metal_eco.stamp
	@mkdir -p $(REHEARSAL_TOP)/logs
	$(REHEARSAL_TOP_ENV) METAL_ECO_START=$(TOP) METAL_ECO_CHANGES=eco/rehearsal_top.txt \
	$(LAYOUT) flow/tg_top/metal_eco.tcl 2>&1 | tee $(REHEARSAL_TOP)/logs/metal_eco.log

# The SRAMs' layouts hold empty cells, so the top's merge runs a copy of the
# script that checks only the cells that the DEF places, as the top's own
# GDS does.
REHEARSAL_DEF2GDS := $(REHEARSAL_TOP)/def2gds_placed.py
$(REHEARSAL_DEF2GDS): flow/lib/def2gds.py
	@mkdir -p $(@D)
	sed 's/in top.called_cells():/in top.each_child_cell():/' $< > $@
	grep -q 'top.each_child_cell()' $@

$(REHEARSAL_TOP)/gds.stamp: STAMP_SETTINGS = $(call candidate_hashes,$(TOP_TILE_LEF) $(TOP_TILE_GDS))
$(REHEARSAL_TOP)/gds.stamp: $(REHEARSAL_TOP_FINAL)/tg_top.def $(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEFS) $(KIT_LYT) \
                            $(KIT_GDS) $(TOP_SRAM_GDS) $(REHEARSAL_DEF2GDS) FORCE
	$(stamp)

$(REHEARSAL_TOP_FINAL)/tg_top.gds: $(REHEARSAL_TOP)/gds.stamp
	klayout -zz -r $(REHEARSAL_DEF2GDS) -rd tech=$(KIT_LYT) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF))" \
	    -rd cells="$(abspath $(KIT_GDS) $(TOP_SRAM_GDS) $(TOP_TILE_GDS))" \
	    -rd def_file=$(REHEARSAL_TOP_FINAL)/tg_top.def -rd gds_file=$@ 2>&1 | tee $(REHEARSAL_TOP)/logs/gds.log

# TARGETS
.PHONY: rehearsal-tile rehearsal-top rehearsal-tile-frozen rehearsal-top-frozen rehearsal-tile-signoff rehearsal-top-signoff
rehearsal-tile: $(REHEARSAL_TILE_FILES) $(REHEARSAL_TILE_FINAL)/tg_tile.gds $(REHEARSAL_TILE_VIEWS)
rehearsal-top: $(REHEARSAL_TOP_FILES) $(REHEARSAL_TOP_FINAL)/tg_top.gds $(REHEARSAL_TOP)/synth/tg_top.v $(REHEARSAL_MODEL) \
               $(REHEARSAL_TOP)/design.json

# The frozen layers and the proof against the synthesized netlist take a
# few minutes; the whole sign-off of a rehearsal takes as long as the
# level's own.
rehearsal-tile-frozen: rehearsal-tile
	signoff run signoff/tg_tile_rehearsal.toml --only frozen,equiv --out $(REHEARSAL)/signoff/tg_tile_frozen -j $(NUM_CORES)

rehearsal-top-frozen: rehearsal-top
	signoff run signoff/tg_top_rehearsal.toml --only frozen,equiv --out $(REHEARSAL)/signoff/tg_top_frozen -j $(NUM_CORES)

rehearsal-tile-signoff: rehearsal-tile
	signoff run signoff/tg_tile_rehearsal.toml --out $(REHEARSAL)/signoff/tg_tile -j $(NUM_CORES)

rehearsal-top-signoff: rehearsal-top
	signoff run signoff/tg_top_rehearsal.toml --out $(REHEARSAL)/signoff/tg_top -j $(NUM_CORES)

# CASES
# The stage must stop on a change that is not metal-only and on a spare
# that is already in use. Each case runs it on the candidate tile with a
# change list of its own, and passes when the stage stops with its message.
REHEARSAL_CASES := $(REHEARSAL)/cases

# $(call metal_eco_case,NAME,LINES,MESSAGE)
define metal_eco_case
	@mkdir -p $(REHEARSAL_CASES)/$(1)
	@printf '%s\n' $(2) > $(REHEARSAL_CASES)/$(1)/changes.txt
	@log=$(REHEARSAL_CASES)/$(1)/metal_eco.log; status=0; \
	FLOW_DESIGN=tg_tile FLOW_BLOCK_DIR=flow/tg_tile FLOW_BUILD_DIR=$(REHEARSAL_CASES)/$(1) METAL_ECO_START=$(TILE) \
	METAL_ECO_CHANGES=$(REHEARSAL_CASES)/$(1)/changes.txt $(LAYOUT) flow/tg_tile/metal_eco.tcl > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $$log; then \
	    echo "PASS  case $(1): the stage stopped with '$(3)'"; \
	else \
	    echo "FAIL  case $(1): exit $$status, no '$(3)', log in $$log"; exit 1; \
	fi
endef

.PHONY: rehearsal-tile-case
rehearsal-tile-case:
	$(call candidate_ready,$(TILE_CANDIDATE))
	$(call metal_eco_case,move,'move spare_0_nand 0.48 0',is refused)
	$(call metal_eco_case,resize,'resize spare_0_inv_0 sg13g2_inv_4',is refused)
	$(call metal_eco_case,spare_in_use,'insert_pair spare_10_inv_0 spare_10_inv_1 u_launch.odd_enable[8]$$_DFFE_PP_/D' \
	    'insert_pair spare_10_inv_1 spare_10_inv_0 u_launch.odd_enable[8]$$_DFFE_PP_/D',is in use)
	$(call metal_eco_case,connected_pin,'connect spare_0_nand A spare_0_nor/Y',disconnect it first)

help: rehearsal-help
.PHONY: rehearsal-help
rehearsal-help:
	@echo "make rehearsal-tile         metal-only change of eco/rehearsal_tile.txt on the routed tile, in $(REHEARSAL_TILE)"
	@echo "make rehearsal-top          the same for the top with eco/rehearsal_top.txt, and its patched RTL synthesized"
	@echo "make rehearsal-tile-frozen  frozen layers and equivalence of the tile's rehearsal"
	@echo "make rehearsal-top-frozen   frozen layers and equivalence of the top's rehearsal"
	@echo "make rehearsal-tile-signoff whole sign-off of the tile's rehearsal"
	@echo "make rehearsal-top-signoff  whole sign-off of the top's rehearsal"
	@echo "make rehearsal-tile-case    the stage must refuse changes that are not metal-only and spares in use"
