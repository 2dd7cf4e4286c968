# TOP VIEWS
TOP_VIEWS := $(TOP)/views
TOP_MACRO_TYP_LIBS := $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                 $(TILE_VIEWS)/tg_tile_typ.lib

$(TOP)/views.stamp: $(TOP)/6_final.odb $(TOP_FINAL)/tg_top_slow.spef $(TOP_FINAL)/tg_top_typ.spef \
                    $(TOP_FINAL)/tg_top_fast.spef $(TOP_BACK) $(TYP_LIB) $(TOP_MACRO_TYP_LIBS) $(TOP_SRAM_LEFS) \
                    $(KIT) $(SDC_HELPER) flow/tg_top/views.tcl FORCE
	$(stamp)

TOP_VIEW_FILES := $(TOP_VIEWS)/tg_top.lef $(TOP_VIEWS)/tg_top_slow.lib \
                  $(TOP_VIEWS)/tg_top_typ.lib $(TOP_VIEWS)/tg_top_fast.lib
$(TOP_VIEW_FILES) &: $(TOP)/views.stamp
	@mkdir -p $(TOP)/logs
	rm -f $(TOP_VIEW_FILES)
	for corner in typ slow fast; do \
	    $(TOP_ENV) VIEW_CORNER=$$corner $(LAYOUT) flow/tg_top/views.tcl 2>&1 | tee $(TOP)/logs/views_$$corner.log; \
	done
	@for view in $(TOP_VIEW_FILES); do test -s $$view || { echo "not written: $$view"; exit 1; }; done

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

# Resolved constraints of each mode for the hand-off.
TOP_HANDOFF_SDCS := $(TOP_VIEWS)/tg_top.func.sdc $(TOP_VIEWS)/tg_top.shift.sdc $(TOP_VIEWS)/tg_top.capture.sdc
$(TOP_VIEWS)/tg_top.%.sdc: $(TOP)/6_final.odb $(TOP_FINAL)/tg_top_slow.spef constraints/tg_top.%.sdc \
                           $(SDC_HELPER) flow/tg_top/handoff_sdc.tcl
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) HANDOFF_MODE=$* $(LAYOUT) flow/tg_top/handoff_sdc.tcl 2>&1 | tee $(TOP)/logs/handoff_sdc_$*.log
	@test -s $@ || { echo "not written: $@"; exit 1; }
	@! grep -q 'sdc.tcl\|at_mean_arrival' $@ || { echo "$@ still calls the helper"; exit 1; }

# HAND-OFF SET
# MANIFEST is written by sha256sum, so `sha256sum -c MANIFEST` in the
# folder checks a received copy.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEFS := $(TOP_SRAM_LEFS) $(TOP_TILE_LEF)

# Pin order and scan description, written from the routed DEFs. The tile's
# chains are described first, and the top's description takes them in.
TOP_PIN_ORDER := $(TOP_VIEWS)/tg_top_pin_order.tsv
TILE_SCAN     := $(TILE_VIEWS)/tg_tile_scan_chains.txt
TOP_SCAN      := $(TOP_VIEWS)/tg_top_scan_chains.txt

$(TOP_PIN_ORDER): $(TOP_FINAL)/tg_top.def $(TOP_VIEWS)/tg_top.func.sdc $(HANDOFF_LEFS) $(TECH_LEF) $(CELL_LEF) \
                  flow/lib/kit.tcl flow/tg_top/pin_order.tcl
	@mkdir -p $(@D) $(TOP)/logs
	PIN_ORDER_DEF=$< PIN_ORDER_SDC=$(TOP_VIEWS)/tg_top.func.sdc PIN_ORDER_LEFS="$(HANDOFF_LEFS)" PIN_ORDER_FILE=$@ \
	$(LAYOUT) flow/tg_top/pin_order.tcl 2>&1 | tee $(TOP)/logs/pin_order.log

$(TILE_SCAN): $(TILE_FINAL)/tg_tile.def $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) flow/lib/kit.tcl flow/tg_top/scan_description.tcl
	@mkdir -p $(@D) $(TILE)/logs
	SCAN_DEF=$< SCAN_LEFS= SCAN_BLOCKS= SCAN_FILE=$@ \
	$(LAYOUT) flow/tg_top/scan_description.tcl 2>&1 | tee $(TILE)/logs/scan_description.log

$(TOP_SCAN): $(TOP_FINAL)/tg_top.def $(TILE_SCAN) $(HANDOFF_LEFS) $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) \
             flow/lib/kit.tcl flow/tg_top/scan_description.tcl
	@mkdir -p $(@D) $(TOP)/logs
	SCAN_DEF=$< SCAN_LEFS="$(HANDOFF_LEFS)" SCAN_BLOCKS=$(TILE_SCAN) SCAN_FILE=$@ \
	$(LAYOUT) flow/tg_top/scan_description.tcl 2>&1 | tee $(TOP)/logs/scan_description.log

# Typical views with power. Each typical view gets its level's power from
# the sign-off report, and the top's counts the tiles from the tile's own
# report. The slow and fast views stay timing-only. A missing report stops
# the hand-off.
HANDOFF_POWER := $(BUILD)/handoff_power

$(HANDOFF_POWER)/tg_tile_typ.lib: $(TILE_VIEWS)/tg_tile_typ.lib $(BUILD)/signoff/tg_tile/report.json flow/liberty_power.py
	@mkdir -p $(@D)
	python3 flow/liberty_power.py $< $(word 2,$^) -o $@

$(HANDOFF_POWER)/tg_top_typ.lib: $(TOP_VIEWS)/tg_top_typ.lib $(BUILD)/signoff/tg_top/report.json \
                                 $(BUILD)/signoff/tg_tile/report.json flow/liberty_power.py
	@mkdir -p $(@D)
	python3 flow/liberty_power.py $< $(word 2,$^) --block $(word 3,$^) -o $@

HANDOFF_FILES := $(TOP_FINAL)/tg_top.gds $(TOP_VIEWS)/tg_top.lef \
                 $(TOP_VIEWS)/tg_top_slow.lib $(HANDOFF_POWER)/tg_top_typ.lib $(TOP_VIEWS)/tg_top_fast.lib \
                 $(TOP_FINAL)/tg_top.v $(TILE_FINAL)/tg_tile.v \
                 $(TOP_FINAL)/tg_top_slow.spef $(TOP_FINAL)/tg_top_typ.spef $(TOP_FINAL)/tg_top_fast.spef \
                 $(TILE_FINAL)/tg_tile_slow.spef $(TILE_FINAL)/tg_tile_typ.spef $(TILE_FINAL)/tg_tile_fast.spef \
                 $(TILE_VIEWS)/tg_tile_slow.lib $(HANDOFF_POWER)/tg_tile_typ.lib $(TILE_VIEWS)/tg_tile_fast.lib \
                 $(TOP_HANDOFF_SDCS) $(TOP_PIN_ORDER) $(TOP_SCAN) \
                 doc/spec.rst doc/interface.rst doc/integration.rst model/tg_model.sv

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $^ $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $(notdir $^) > MANIFEST

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST
	@cat $<

# BAD INPUTS
# Each script runs again on a copy of its input with one fault and must
# stop with its own message: a port without a pin shape, a chain cut at a
# flop's scan input, and a chain that skips a flop.
HANDOFF_CASES         := $(BUILD)/handoff_cases
HANDOFF_CASE_CHAIN    := 3
HANDOFF_CASE_POSITION := 400

# $(call handoff_must_fail,NAME,COMMAND,MESSAGE)
define handoff_must_fail
	@if $(2) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	    echo "FAIL  case $(1): the script passed"; \
	    exit 1; \
	elif grep -qF '$(3)' $(HANDOFF_CASES)/$(1).log; then \
	    echo "PASS  case $(1): $(3)"; \
	else \
	    tail -n 5 $(HANDOFF_CASES)/$(1).log; \
	    echo "FAIL  case $(1): the script stopped for another reason"; \
	    exit 1; \
	fi
endef

# A flop of the tile's description, as the DEF writes its name.
case_flop = $$(awk '$$1 == "flop" && $$2 == $(HANDOFF_CASE_CHAIN) && $$3 == $(1) { print $$4 }' $(TILE_SCAN) | sed 's/[][]/\\&/g')

.PHONY: handoff-cases
handoff-cases: $(TOP_FINAL)/tg_top.def $(TOP_VIEWS)/tg_top.func.sdc $(TILE_FINAL)/tg_tile.def $(TILE_SCAN)
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)
	@awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	      pins && /^ *- edge_fine\[0\] / { print $$0 " ;"; skip = 1; next } \
	      skip { if (/;$$/) skip = 0; next } 1' $(TOP_FINAL)/tg_top.def > $(HANDOFF_CASES)/no_pin_shape.def
	@! cmp -s $(TOP_FINAL)/tg_top.def $(HANDOFF_CASES)/no_pin_shape.def || { echo "no fault in no_pin_shape.def"; exit 1; }
	@cut="( $(call case_flop,$(HANDOFF_CASE_POSITION)) SCD )" awk '{ at = index($$0, ENVIRON["cut"]); \
	      if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["cut"])) } 1' \
	      $(TILE_FINAL)/tg_tile.def > $(HANDOFF_CASES)/cut_chain.def
	@! cmp -s $(TILE_FINAL)/tg_tile.def $(HANDOFF_CASES)/cut_chain.def || { echo "no fault in cut_chain.def"; exit 1; }
	@skipped="( $(call case_flop,$(HANDOFF_CASE_POSITION)) SCD )" next="( $(call case_flop,$(HANDOFF_CASE_POSITION) + 1) SCD )" \
	 awk '{ at = index($$0, ENVIRON["next"]); \
	        if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["next"])); \
	        at = index($$0, ENVIRON["skipped"]); \
	        if (at) $$0 = substr($$0, 1, at - 1) ENVIRON["next"] substr($$0, at + length(ENVIRON["skipped"])) } 1' \
	      $(TILE_FINAL)/tg_tile.def > $(HANDOFF_CASES)/skipped_flop.def
	@! cmp -s $(TILE_FINAL)/tg_tile.def $(HANDOFF_CASES)/skipped_flop.def || { echo "no fault in skipped_flop.def"; exit 1; }
	$(call handoff_must_fail,no_pin_shape,PIN_ORDER_DEF=$(HANDOFF_CASES)/no_pin_shape.def \
	    PIN_ORDER_SDC=$(TOP_VIEWS)/tg_top.func.sdc PIN_ORDER_LEFS="$(HANDOFF_LEFS)" \
	    PIN_ORDER_FILE=$(HANDOFF_CASES)/pin_order.tsv $(LAYOUT) flow/tg_top/pin_order.tcl,port edge_fine[0] has no pin shape)
	$(call handoff_must_fail,cut_chain,SCAN_DEF=$(HANDOFF_CASES)/cut_chain.def SCAN_LEFS= SCAN_BLOCKS= \
	    SCAN_FILE=$(HANDOFF_CASES)/cut_chain.txt $(LAYOUT) flow/tg_top/scan_description.tcl,the chain from scan_in[$(HANDOFF_CASE_CHAIN)] breaks)
	$(call handoff_must_fail,skipped_flop,SCAN_DEF=$(HANDOFF_CASES)/skipped_flop.def SCAN_LEFS= SCAN_BLOCKS= \
	    SCAN_FILE=$(HANDOFF_CASES)/skipped_flop.txt $(LAYOUT) flow/tg_top/scan_description.tcl,scan flops on no chain: 1 of)

help: handoff-set-help
.PHONY: handoff-set-help
handoff-set-help:
	@echo "make handoff-cases   the pin order and scan description scripts stop on faulty layouts"

# SIGN-OFF
# Every step runs even after another has failed, so that one run lists all
# that is left to do. Only a failed build stops the run. SIGNOFF_FLAGS goes
# to the sign-off command on each level.
SIGNOFF_LOGS ?= $(BUILD)/signoff/logs
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS := 8
SIGNOFF_CHECKS := check-reset-x check-scan-tile check-scan-top check-equiv-tile check-equiv-top \
                  check-flat-timing check-targets check-models check-models-case \
                  check-strap-access check-strap-access-case check-mutant-proofs \
                  check-link-reset-rule check-link-reset-rule-case check-tile-lockstep check-tile-lockstep-case \
                  check-top-lockstep check-top-lockstep-case \
                  check-bist-pin-rule-case check-pop-rule-case \
                  check-compare-rule-case check-port-select-rule-case \
                  check-base-views check-base-views-case metal-eco-case

# The scan check of the top reads the routed database here, not the placed
# one that CI has at that point of its run.
SIGNOFF_CHECK_SETTINGS := TOP_LAST_DB=$(TOP)/6_final.odb

# $(call signoff_level,NAME)
# Only SIGNOFF PASS passes: OPEN and PARTIAL exit 0 but are not signed off.
define signoff_level
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$(1).log 2>&1 || true
	@verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log); \
	case "$$verdict" in "SIGNOFF PASS "*) result=PASS;; *) result=FAIL;; esac; \
	echo "$$result  sign-off $(1): $${verdict:-no verdict} (log $(SIGNOFF_LOGS)/$(1).log)" | tee -a $(SIGNOFF_LOGS)/results
endef

# The tile and the top once more with the memory test's session as the
# workload of their power and IR drop checks. Only those two run, so the
# verdicts are PARTIAL, and both must pass at each level. The top counts each
# tile at the figure that its configuration names, which must be the tile's
# own from its run here.
define signoff_memtest_power
	signoff run signoff/tg_tile_memtest.toml --only power,ir --out $(BUILD)/signoff/tg_tile_memtest -j $(SIGNOFF_JOBS) \
	    > $(SIGNOFF_LOGS)/tg_tile_memtest.log 2>&1 || true
	signoff run signoff/tg_top_memtest.toml --only power,ir --out $(BUILD)/signoff/tg_top_memtest -j $(SIGNOFF_JOBS) \
	    > $(SIGNOFF_LOGS)/tg_top_memtest.log 2>&1 || true
	@for level in tg_tile_memtest tg_top_memtest; do \
	    if grep -q '^PASS  power ' $(SIGNOFF_LOGS)/$$level.log && grep -q '^PASS  ir ' $(SIGNOFF_LOGS)/$$level.log; then \
	        result=PASS; \
	    else \
	        result=FAIL; \
	    fi; \
	    echo "$$result  sign-off $$level, power and IR drop of the memory test (log $(SIGNOFF_LOGS)/$$level.log)" \
	        | tee -a $(SIGNOFF_LOGS)/results; \
	done
	@if python3 flow/check_tile_idle_power.py signoff/tg_top_memtest.toml $(BUILD)/signoff/tg_tile_memtest/report.json \
	        > $(SIGNOFF_LOGS)/tile_idle_power.log 2>&1; then \
	    result=PASS; \
	else \
	    result=FAIL; \
	fi; \
	echo "$$result  the memory test's tile figure: $$(tail -n 1 $(SIGNOFF_LOGS)/tile_idle_power.log)" | tee -a $(SIGNOFF_LOGS)/results
endef

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS); \
	if $(MAKE) --no-print-directory tile-final tile-views top-final top-views; then \
	    echo "PASS  build of both levels" >> $(SIGNOFF_LOGS)/results; \
	else \
	    echo "FAIL  build of both levels, nothing judged" >> $(SIGNOFF_LOGS)/results; \
	    $(MAKE) --no-print-directory signoff-summary; \
	    exit 1; \
	fi
	$(call signoff_level,tg_tile)
	$(call signoff_level,tg_top)
	$(call signoff_memtest_power)
	@for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_SETTINGS) 2>&1 | tee $(SIGNOFF_LOGS)/$$check.log; then \
	        result=PASS; \
	    else \
	        result=FAIL; \
	    fi; \
	    echo "$$result  $$check (log $(SIGNOFF_LOGS)/$$check.log)" >> $(SIGNOFF_LOGS)/results; \
	done
	@$(MAKE) --no-print-directory signoff-summary

.PHONY: signoff-summary
signoff-summary:
	@echo; echo "SIGN-OFF SUMMARY"
	@test -s $(SIGNOFF_LOGS)/results || { echo "no results in $(SIGNOFF_LOGS)"; exit 1; }
	@cat $(SIGNOFF_LOGS)/results
	@failed=$$(grep -c -v '^PASS' $(SIGNOFF_LOGS)/results || true); \
	if [ "$$failed" -eq 0 ]; then \
	    echo "signed off: every level and check passed"; \
	else \
	    echo "not signed off: $$failed of $$(wc -l < $(SIGNOFF_LOGS)/results) steps failed"; \
	    exit 1; \
	fi

# SUPPLY STRAP ACCESS
# A chip wire on TopMetal2 must reach every supply strap of the abstract
# from the west and from the east edge. The bad case gives the abstract back
# the blanket TopMetal2 obstruction that release 1.0 had, and must fail.
STRAP_CHECK := python3 flow/check_strap_access.py
STRAP_CASES := $(BUILD)/strap_cases

.PHONY: check-strap-access check-strap-access-case
check-strap-access: $(TOP_VIEWS)/tg_top.lef
	$(STRAP_CHECK) $< tg_top TopMetal2

check-strap-access-case: $(TOP_VIEWS)/tg_top.lef
	@mkdir -p $(STRAP_CASES)
	awk '$$1 == "SIZE" { size = $$2 " " $$4 } \
	     /^  OBS/ { print; print "    LAYER TopMetal2 ;"; print "     RECT  0 0 " size " ;"; next } 1' $< \
	    > $(STRAP_CASES)/blanket_obstruction.lef
	@! cmp -s $< $(STRAP_CASES)/blanket_obstruction.lef || { echo "no fault in blanket_obstruction.lef"; exit 1; }
	@if $(STRAP_CHECK) $(STRAP_CASES)/blanket_obstruction.lef tg_top TopMetal2 > $(STRAP_CASES)/blanket_obstruction.log 2>&1; then \
	    echo "FAIL  case blanket_obstruction: the check passed"; exit 1; \
	elif grep -q 'edge entries are blocked on TopMetal2' $(STRAP_CASES)/blanket_obstruction.log; then \
	    echo "PASS  case blanket_obstruction: $$(tail -n 1 $(STRAP_CASES)/blanket_obstruction.log)"; \
	else \
	    cat $(STRAP_CASES)/blanket_obstruction.log; echo "FAIL  case blanket_obstruction: the check stopped for another reason"; exit 1; \
	fi

# RELEASE 1.0 LAYOUT
# Release 1.0's routed top, rebuilt from its commit in a folder of its own.
# The flow repeats exactly at a fixed thread count, and the rebuilt
# netlists, abstract and slow parasitics must match the checksums in release
# 1.0's MANIFEST (its GDS differs in the date in its header). Its abstract
# is the bad case of the strap check.
RELEASE_1_0_COMMIT := c72d59e576ff1a9d1d02e77b8471941a9a6f337e
RELEASE_1_0        := $(BUILD)/release_1_0
RELEASE_1_0_TOP    := $(RELEASE_1_0)/build/tg_top
RELEASE_1_0_SUMS   := e2ac73116208abae9ea41f5af7766d4967daba399295ef729f9bc629ad1155a9 tg_top/final/tg_top.v \
                      11f9f3a3ae0e0a0bf0646450f3a1ee618eb322a43845b109f7698816fb20ab3d tg_tile/final/tg_tile.v \
                      527d040801ab8aeeff17f74a62ed96ab5b8aa54e153a78837eb908295927c93d tg_top/views/tg_top.lef \
                      25e41c120bba8a9fd44d2e5f1eaa1d265116af6dd1daf64852a0ae23e18e5cfd tg_top/final/tg_top_slow.spef

$(RELEASE_1_0)/rebuilt.txt:
	rm -rf $(RELEASE_1_0)
	mkdir -p $(RELEASE_1_0)
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0)
	cd $(RELEASE_1_0) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make top-final top-views > rebuild.log 2>&1 \
	    || { tail -n 20 $(RELEASE_1_0)/rebuild.log; exit 1; }
	printf '%s  %s\n' $(RELEASE_1_0_SUMS) | (cd $(RELEASE_1_0)/build && sha256sum -c -)
	echo "release 1.0 ($(RELEASE_1_0_COMMIT)) rebuilt, netlists, abstract and parasitics as released" > $@

.PHONY: release-1-0-layout check-strap-access-1-0
release-1-0-layout: $(RELEASE_1_0)/rebuilt.txt

# Release 1.0's abstract must fail the strap check.
check-strap-access-1-0: $(RELEASE_1_0)/rebuilt.txt
	@mkdir -p $(STRAP_CASES)
	@if $(STRAP_CHECK) $(RELEASE_1_0_TOP)/views/tg_top.lef tg_top TopMetal2 > $(STRAP_CASES)/release_1_0.log 2>&1; then \
	    echo "FAIL  release 1.0's abstract passed the strap check"; exit 1; \
	else \
	    echo "PASS  release 1.0's abstract fails the strap check: $$(tail -n 1 $(STRAP_CASES)/release_1_0.log)"; \
	fi

# RELEASE
# make signoff under the sign-off command's release bars, in which nothing
# may stand open, release 1.0 rebuilt from its commit with its abstract
# failing the strap check, and then the hand-off set with its MANIFEST.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory check-strap-access-1-0
	$(MAKE) --no-print-directory handoff

help: handoff-help
.PHONY: handoff-help
handoff-help:
	@echo "make top-views       abstract and timing views of the routed top, per corner"
	@echo "make handoff         the hand-off set with its MANIFEST in $(HANDOFF)"
	@echo "make signoff         both levels from source to GDS, sign-off command and own checks"
	@echo "make release         make signoff under the release bars, release 1.0 rebuilt, then make handoff"
