# METAL-ONLY CHANGE OF RELEASE 1.4.1
# The tile's layout is release 1.4's routed tile with the change list of
# eco/ applied by flow/tg_tile/metal_eco.tcl: spare cells and existing pins
# move to other nets, the touched nets alone are routed again, and no cell
# is added, removed, moved or resized. The tile's stages up to the ECO are
# copies of release 1.4's, so every check of a placed or routed stage reads
# the base layers that the change keeps. The top's change of release 1.4.1
# (eco/overflow_top.txt, flow/tg_top/metal_eco.tcl) runs at commit 2fe0f8f;
# the top is now laid out from its RTL.
ifneq ($(TILE_LAYOUT_BASE),)

BASE_STAGES := 1_floorplan 2_scan 3_1_global_place 3_2_place 3_3_spares 4_1_cts 5_1_global_route \
               5_2_detailed_route 5_3_eco
BASE_REPORTS := reports/3_1_scan_chains.tsv reports/3_3_spares.txt reports/5_3_eco.txt
BASE_TILE_FILES := $(addprefix $(TILE)/,$(foreach stage,$(BASE_STAGES),$(stage).odb $(stage).def) tg_tile.lef $(BASE_REPORTS))

$(BASE_TILE_FILES): $(TILE)/%: $(BASE_1_4)/rebuilt.txt
	@mkdir -p $(@D)
	cp $(BASE_1_4_TILE)/$* $@

# The routed database and parasitics of release 1.4's tile that the change reads.
BASE_TILE_ROUTED := $(BASE_1_4_TILE)/6_final.odb $(BASE_1_4_TILE)/final/tg_tile_slow.spef \
                    $(BASE_1_4_TILE)/final/tg_tile_fast.spef
$(BASE_TILE_ROUTED): $(BASE_1_4)/rebuilt.txt ;

# TILE
$(TILE)/6_final.stamp: $(BASE_TILE_ROUTED) eco/overflow_tile.txt $(TILE_BACK) $(RC_RULES) flow/lib/eco.tcl \
                       flow/lib/metal_eco.tcl flow/tg_tile/metal_eco.tcl FORCE
	$(stamp)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE_FINAL)/tg_tile.def $(TILE_FINAL)/tg_tile.v \
$(foreach corner,typ slow fast,$(TILE_FINAL)/tg_tile_$(corner).spef) $(TILE)/reports/metal_eco.txt &: $(TILE)/6_final.stamp
	@mkdir -p $(TILE)/logs
	$(TILE_ENV) METAL_ECO_START=$(BASE_1_4_TILE) METAL_ECO_CHANGES=eco/overflow_tile.txt \
	$(LAYOUT) flow/tg_tile/metal_eco.tcl 2>&1 | tee $(TILE)/logs/6_final.log

# No layout stage reads the tile's synthesized netlist, but the sign-off's
# equivalence check takes it as its reference, so the final target builds
# it from the RTL. The checks of the placed stages and the scan chains read
# the copies of release 1.4's stages and reports, which the placed and final
# targets and the change itself bring along.
tile-final: $(TILE)/synth/tg_tile.v $(BASE_TILE_FILES)
tile-place: $(BASE_TILE_FILES)
$(TILE)/6_final.stamp: | $(BASE_TILE_FILES)

endif

# UNCHANGED ABSTRACT
# A metal-only change keeps the tile's abstract: it must be release 1.4's,
# by its checksum. The case gives the abstract one changed line, and the
# check must fail on it.
BASE_1_4_TILE_LEF_SUM := d07feb1d439d326ff802844f29675d794a1bb07307f3eff8cf652957c35cfc00
BASE_VIEW_CASES := $(BUILD)/base_view_cases

.PHONY: check-base-views check-base-views-case
check-base-views: $(TILE_VIEWS)/tg_tile.lef
	printf '%s  %s\n' $(BASE_1_4_TILE_LEF_SUM) $(TILE_VIEWS)/tg_tile.lef | sha256sum -c -

check-base-views-case: $(TILE_VIEWS)/tg_tile.lef
	@mkdir -p $(BASE_VIEW_CASES)
	sed '0,/^  PIN /s//  PIN changed_/' $< > $(BASE_VIEW_CASES)/tg_tile.lef
	@! cmp -s $< $(BASE_VIEW_CASES)/tg_tile.lef || { echo "no change in the case's abstract"; exit 1; }
	@if printf '%s  %s\n' $(BASE_1_4_TILE_LEF_SUM) $(BASE_VIEW_CASES)/tg_tile.lef \
	        | sha256sum -c - > $(BASE_VIEW_CASES)/check.log 2>&1; then \
	    echo "FAIL  case changed_pin: the check passed"; exit 1; \
	else \
	    echo "PASS  case changed_pin: $$(head -n 1 $(BASE_VIEW_CASES)/check.log)"; \
	fi

# STAGE CASES
# The stage must stop on a change that is not metal-only, on a spare that is
# already in use, on a pin that is already connected and on a new fanout
# violation (a ninth load on a clock leaf). Each case runs it
# on release 1.4's routed tile with a change list of its own, and passes
# when the stage stops with its message.
METAL_ECO_CASES := $(BUILD)/metal_eco_cases

# $(call metal_eco_case,NAME,LINES,MESSAGE)
define metal_eco_case
	@mkdir -p $(METAL_ECO_CASES)/$(1)
	@printf '%s\n' $(2) > $(METAL_ECO_CASES)/$(1)/changes.txt
	@log=$(METAL_ECO_CASES)/$(1)/metal_eco.log; status=0; \
	FLOW_DESIGN=tg_tile FLOW_BLOCK_DIR=flow/tg_tile FLOW_BUILD_DIR=$(METAL_ECO_CASES)/$(1) METAL_ECO_START=$(BASE_1_4_TILE) \
	METAL_ECO_CHANGES=$(METAL_ECO_CASES)/$(1)/changes.txt $(LAYOUT) flow/tg_tile/metal_eco.tcl > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $$log; then \
	    echo "PASS  case $(1): the stage stopped with '$(3)'"; \
	else \
	    echo "FAIL  case $(1): exit $$status, no '$(3)', log in $$log"; exit 1; \
	fi
endef

.PHONY: metal-eco-case
metal-eco-case: $(BASE_1_4)/rebuilt.txt
	$(call metal_eco_case,place,'place spare_0_nand 0.48 0',is refused)
	$(call metal_eco_case,resize,'resize spare_0_inv_0 sg13g2_inv_4',is refused)
	$(call metal_eco_case,spare_in_use,'insert_pair spare_10_inv_0 spare_10_inv_1 u_launch.odd_enable[8]$$_DFFE_PP_/D' \
	    'insert_pair spare_10_inv_1 spare_10_inv_0 u_launch.odd_enable[8]$$_DFFE_PP_/D',is in use)
	$(call metal_eco_case,connected_pin,'connect spare_0_nand A spare_0_nor/Y',disconnect it first)
	$(call metal_eco_case,same_net,'move spare_0_nand A spare_0_tie_0_net',already)
	$(call metal_eco_case,fanout,'move spare_14_flop CLK clknet_leaf_57__00014_',fanout violations)

help: metal-eco-help
.PHONY: metal-eco-help
metal-eco-help:
	@echo "make base-1-4            release 1.4's tile rebuilt from its commit in $(BASE_1_4), checked against its MANIFEST"
	@echo "make check-base-views    the tile's abstract is release 1.4's"
	@echo "make metal-eco-case      the metal-only stage must refuse changes that are not metal-only"
