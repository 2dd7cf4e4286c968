# PROJECT CHECKS
include tools/sim.mk tools/equiv.mk

CHECKS      := $(BUILD)/checks
KIT_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(addprefix $(KIT_VIEWS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SCAN_CELLS  := sg13g2_sdf[a-z0-9_]+

CHECK_RTL     := $(sort $(wildcard rtl/*.sv))
CHECK_TOP_RTL := $(filter-out $(TILE_RTL),$(CHECK_RTL))

# $(call bench,NAME,TOP,FILES,DEFINES,PLUSARG_FILES,PASS_LINE)
# Kit models go last in FILES, because their timescale would otherwise
# carry over to the files behind them.
define bench
	@mkdir -p $(CHECKS)/$(1)
	@printf '%s\n' $(3) > $(CHECKS)/$(1)/files.f
	@start=$$SECONDS; \
	if $(call simulate,$(CHECKS)/$(1)/files.f $(5),$(2),$(4)) > $(CHECKS)/$(1)/run.log 2>&1 \
	   && grep -qx '$(6)' $(CHECKS)/$(1)/run.log; then \
	    echo "PASS  $(1)  ($$((SECONDS - start)) s)"; \
	else \
	    tail -n 25 $(CHECKS)/$(1)/run.log; \
	    echo "FAIL  $(1), log in $(CHECKS)/$(1)/run.log"; \
	    exit 1; \
	fi
endef

# NETLISTS OF THE LAYOUT
# Written anew at every run from the last database of each flow, which for
# the tile is its final database once its back end is included.
TILE_LAST_DB ?= $(if $(TILE_FINAL),$(TILE)/6_final.odb,$(TILE)/3_2_place.odb)
TOP_LAST_DB  ?= $(BUILD)/tg_top/3_2_place.odb
TILE_CHAINS  ?= $(TILE)/reports/3_1_scan_chains.tsv
TOP_CHAINS   ?= $(BUILD)/tg_top/reports/3_1_scan_chains.tsv

TILE_NETLIST := $(CHECKS)/netlists/tg_tile.v
TOP_NETLIST  := $(CHECKS)/netlists/tg_top.v

$(TILE_NETLIST): $(TILE_LAST_DB) tests/write_netlist.tcl FORCE
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(LAYOUT) tests/write_netlist.tcl > $(@:.v=.log) 2>&1

$(TOP_NETLIST): $(TOP_LAST_DB) tests/write_netlist.tcl FORCE
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(LAYOUT) tests/write_netlist.tcl > $(@:.v=.log) 2>&1

# RESET
# The RTL top runs once with its own tiles and once with the tile netlist,
# which a wrapper gives the tile's parameter.
RESET_X_TILE  ?= $(TILE)/synth/tg_tile.v
RESET_X_RTL   := tests/reset_x/tb_reset_x.sv $(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS)
RESET_X_GATES := tests/reset_x/tb_reset_x.sv $(CHECK_TOP_RTL) tests/reset_x/tile_netlist_wrapper.sv \
                 $(CHECKS)/reset_x_gates/tg_tile_netlist.v $(SRAM_MODELS) $(CELL_MODELS)

.PHONY: check-reset-x
check-reset-x: $(RESET_X_TILE)
	$(call bench,reset_x_rtl,tb_reset_x,$(RESET_X_RTL),FUNCTIONAL,,reset_x: PASS)
	@mkdir -p $(CHECKS)/reset_x_gates
	@sed 's/^module tg_tile *(/module tg_tile_netlist(/' $< > $(CHECKS)/reset_x_gates/tg_tile_netlist.v
	$(call bench,reset_x_gates,tb_reset_x,$(RESET_X_GATES),FUNCTIONAL,,reset_x: PASS)

# SCAN SHIFT
# A chain report gives its chains in the order of the ports named with it.
# Chains 0 to 23 of the top run through a tile's chain and then through the
# top's own flops, so each of them takes its length from both reports.
SCAN_TILE_NETLIST ?= $(TILE_NETLIST)
SCAN_TOP_NETLIST  ?= $(TOP_NETLIST)
TILE_CHAIN_GROUPS := "$(TILE_CHAINS) $(TILE_NETLIST) {0 1 2 3 4 5}" \
                     "$(TILE_CHAINS) $(TILE_NETLIST) {6 7 8 9 10 11}" \
                     "$(TILE_CHAINS) $(TILE_NETLIST) {12 13 14 15 16 17}" \
                     "$(TILE_CHAINS) $(TILE_NETLIST) {18 19 20 21 22 23}"

TOP_CHAIN_PORTS   := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31

SCAN_TILE_FILES   := tests/scan_shift/tb_scan_shift.sv $(SCAN_TILE_NETLIST) $(CELL_MODELS)
SCAN_TOP_FILES    := tests/scan_shift/tb_scan_shift.sv $(SCAN_TOP_NETLIST) $(TILE_NETLIST) $(SRAM_MODELS) $(CELL_MODELS)

.PHONY: check-scan-tile check-scan-top
check-scan-tile: $(SCAN_TILE_NETLIST)
	@mkdir -p $(CHECKS)/scan_tile
	@tclsh tests/scan_shift/chain_lengths.tcl $(CHECKS)/scan_tile/chains.f '$(SCAN_CELLS)' \
	    "$(TILE_CHAINS) $(SCAN_TILE_NETLIST) {0 1 2 3 4 5}"
	$(call bench,scan_tile,tb_scan_shift,$(SCAN_TILE_FILES),,$(CHECKS)/scan_tile/chains.f,scan_shift: PASS)

check-scan-top: $(SCAN_TOP_NETLIST) $(TILE_NETLIST)
	@mkdir -p $(CHECKS)/scan_top
	@tclsh tests/scan_shift/chain_lengths.tcl $(CHECKS)/scan_top/chains.f '$(SCAN_CELLS)' \
	    "$(TOP_CHAINS) $(SCAN_TOP_NETLIST) {$(TOP_CHAIN_PORTS)}" $(TILE_CHAIN_GROUPS)
	$(call bench,scan_top,tb_scan_shift,$(SCAN_TOP_FILES),SCAN_TOP FUNCTIONAL,$(CHECKS)/scan_top/chains.f,scan_shift: PASS)

# EQUIVALENCE
# The synthesized and the last layout netlist of the tile against its RTL,
# with scan_en held low and scan_out taken off both sides.
EQUIV_TILE        := $(CHECKS)/equiv_tile
EQUIV_TILE_SYNTH  ?= $(TILE)/synth/tg_tile.v
EQUIV_TILE_LAYOUT ?= $(TILE_NETLIST)

$(EQUIV_TILE)/ref.v: $(TILE_RTL) $(SLOW_LIB) tools/equiv.mk
	@mkdir -p $(@D)
	$(call equiv_reference,tg_tile,$(TILE_RTL),scan_out,$@) > $(@D)/ref.log 2>&1

# $(call equiv_tile,NAME,NETLIST)
define equiv_tile
	@rm -rf $(EQUIV_TILE)/$(1)
	@mkdir -p $(EQUIV_TILE)/$(1)/in
	@cp $(EQUIV_TILE)/ref.v $(EQUIV_TILE)/ref.v.boxes $(EQUIV_TILE)/$(1)/in/
	@cp -r $(TILE)/synth/stages $(EQUIV_TILE)/$(1)/in/stages
	@cp $(SLOW_LIB) $(EQUIV_TILE)/$(1)/in/cells.lib
	@cp $(EQUIV_TILE_JOB) $(EQUIV_TILE)/$(1)/job.yaml
	@tclsh tests/equiv/drop_outputs.tcl $(2) $(EQUIV_TILE)/$(1)/in/netlist.v tg_tile scan_out
	@start=$$SECONDS; \
	if ( $(call prove,$(EQUIV_TILE)/$(1)) ); then \
	    echo "PASS  equiv_tile_$(1)  ($$((SECONDS - start)) s)"; \
	else \
	    echo "FAIL  equiv_tile_$(1), log in $(EQUIV_TILE)/$(1)/run.log"; \
	    exit 1; \
	fi
endef

.PHONY: check-equiv-tile
check-equiv-tile: $(EQUIV_TILE)/ref.v $(TILE)/synth/tg_tile.v $(EQUIV_TILE_SYNTH) $(EQUIV_TILE_LAYOUT)
	$(call equiv_tile,synth,$(EQUIV_TILE_SYNTH))
	$(call equiv_tile,layout,$(EQUIV_TILE_LAYOUT))

# FAULTS THAT THE CHECKS MUST FIND
# Each check runs again under build/checks/cases on a netlist with one
# fault and must fail there with its own FAIL line.
CASES := $(BUILD)/checks/cases

# $(call must_fail,TARGET AND SETTINGS,FAIL_NAME)
define must_fail
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS=$(CASES) $(1) > $(CASES)/$(2).log 2>&1; then \
	    echo "FAIL  case $(2): the check passed"; \
	    exit 1; \
	elif grep -q '^FAIL  $(2)' $(CASES)/$(2).log; then \
	    echo "PASS  case $(2): the check failed"; \
	else \
	    tail -n 20 $(CASES)/$(2).log; \
	    echo "FAIL  case $(2): the check stopped for another reason"; \
	    exit 1; \
	fi
endef

.PHONY: check-cases
check-cases: $(TILE)/synth/tg_tile.v $(TILE_NETLIST)
	@mkdir -p $(CASES)
	@tclsh tests/cases/break_netlist.tcl reset $(TILE)/synth/tg_tile.v $(CASES)/no_reset.v 'u_control.state[0]'
	@tclsh tests/cases/break_netlist.tcl skip $(TILE_NETLIST) $(CASES)/short_chain.v $(TILE_CHAINS) 3 400
	@tclsh tests/cases/break_netlist.tcl gate $(TILE_NETLIST) $(CASES)/changed_gate.v sg13g2_nand2_1 sg13g2_nor2_1
	$(call must_fail,check-reset-x RESET_X_TILE=$(CASES)/no_reset.v,reset_x_gates)
	$(call must_fail,check-scan-tile SCAN_TILE_NETLIST=$(CASES)/short_chain.v,scan_tile)
	$(call must_fail,check-equiv-tile EQUIV_TILE_LAYOUT=$(CASES)/changed_gate.v,equiv_tile_layout)

# A chain of the top that loses the first flop behind its tile.
.PHONY: check-cases-top
check-cases-top: $(TOP_NETLIST)
	@mkdir -p $(CASES)
	@tclsh tests/cases/break_netlist.tcl skip $(TOP_NETLIST) $(CASES)/short_tile_chain.v $(TOP_CHAINS) 3 0
	$(call must_fail,check-scan-top SCAN_TOP_NETLIST=$(CASES)/short_tile_chain.v,scan_top)

help: checks-help
.PHONY: checks-help
checks-help:
	@echo "make check-reset-x     no control output unknown after reset, RTL and tile netlist"
	@echo "make check-scan-tile   a pattern through each of the tile's six chains"
	@echo "make check-scan-top    a pattern through all 32 chains of the top's netlist"
	@echo "make check-equiv-tile  synthesized and layout netlists of the tile against its RTL"
	@echo "make check-cases       each of these checks fails on a netlist with one fault"
	@echo "make check-cases-top   the top's scan shift fails on a chain that skips a flop"

# EQUIVALENCE OF THE TOP
# The synthesized and the routed netlist of the top against its RTL. The
# tiles are black boxes on both sides and the SRAMs are compared at their
# pins, with scan_en held low and scan_out taken off both sides.
EQUIV_TOP        := $(CHECKS)/equiv_top
EQUIV_TOP_SYNTH  ?= $(TOP)/synth/tg_top.v
EQUIV_TOP_LAYOUT ?= $(TOP_FINAL)/tg_top.v

$(EQUIV_TOP)/ref.v: $(CHECK_TOP_RTL) rtl/tg_tile.sv $(SLOW_LIB) $(TOP_MACRO_LIBS) tools/equiv.mk
	@mkdir -p $(@D)
	$(call equiv_reference,tg_top,$(CHECK_TOP_RTL) rtl/tg_tile.sv,scan_out,$@,tg_tile,$(TOP_MACRO_LIBS)) > $(@D)/ref.log 2>&1

# $(call equiv_top,NAME,NETLIST)
define equiv_top
	@rm -rf $(EQUIV_TOP)/$(1)
	@mkdir -p $(EQUIV_TOP)/$(1)/in
	@cp $(EQUIV_TOP)/ref.v $(EQUIV_TOP)/ref.v.boxes $(EQUIV_TOP)/$(1)/in/
	@cp -r $(TOP)/synth/stages $(EQUIV_TOP)/$(1)/in/stages
	@cp $(SLOW_LIB) $(EQUIV_TOP)/$(1)/in/cells.lib
	@cp $(TOP_MACRO_LIBS) $(EQUIV_TOP)/$(1)/in/
	@cp $(EQUIV_TOP_JOB) $(EQUIV_TOP)/$(1)/job.yaml
	@tclsh tests/equiv/drop_outputs.tcl $(2) $(EQUIV_TOP)/$(1)/in/netlist.v tg_top scan_out
	@start=$$SECONDS; \
	if ( $(call prove,$(EQUIV_TOP)/$(1)) ); then \
	    echo "PASS  equiv_top_$(1)  ($$((SECONDS - start)) s)"; \
	else \
	    echo "FAIL  equiv_top_$(1), log in $(EQUIV_TOP)/$(1)/run.log"; \
	    exit 1; \
	fi
endef

.PHONY: check-equiv-top
check-equiv-top: $(EQUIV_TOP)/ref.v $(TOP)/synth/tg_top.v $(EQUIV_TOP_SYNTH) $(EQUIV_TOP_LAYOUT)
	$(call equiv_top,synth,$(EQUIV_TOP_SYNTH))
	$(call equiv_top,layout,$(EQUIV_TOP_LAYOUT))

help: equiv-top-help
.PHONY: equiv-top-help
equiv-top-help:
	@echo "make check-equiv-top   synthesized and routed netlists of the top against its RTL"

# MEMORY TEST PIN, POP AND COMPARE RULES
# tb/tg_memory_probes.sv asserts the BIST pin and compare rules at every
# macro and the pop rule at every tile in each run of the probe bench. Each
# case below forces one breach of a rule and must fail with that rule's own
# message.
MEMORY_RULES       := $(BUILD)/memory_rules
MEMORY_RULES_FILES := tb/tg_gate_cell.sv tb/tg_metal_cells.sv $(CHECK_RTL) tb/tg_probes.sv tb/tg_link_reset_rule.sv \
                      model/tg_model.sv tb/tg_memory_probes.sv tb/tg_tb.sv $(SRAM_MODELS)

$(MEMORY_RULES)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(MEMORY_RULES_FILES) > $@

# $(call rule_case,NAME,TEST,DEFINE,MESSAGE) passes when the run fails and
# its log holds MESSAGE.
define rule_case
	@start=$$SECONDS; log=$(MEMORY_RULES)/$(1).log; \
	$(call simulate,$(MEMORY_RULES)/files.f,tg_tb,FUNCTIONAL TG_BENCH_PROBES TG_BENCH_MEMORY $(3)) +test=$(2) +period_ns=6.666 \
	    > $$log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'forced:' $$log && grep -q '$(4)' $$log; then \
	    echo "PASS  case $(1): the run failed on its rule  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 10 'MISMATCH\|forced' $$log || true; \
	    echo "FAIL  case $(1): exit $$status, no '$(4)', log in $$log"; \
	    exit 1; \
	fi
endef

.PHONY: check-bist-pin-rule-case check-pop-rule-case check-compare-rule-case
check-bist-pin-rule-case: $(MEMORY_RULES)/files.f
	$(call rule_case,bist_pin_rule,memtest_fault,TG_BENCH_BIST_PIN_SLIP,MISMATCH at clock [0-9]*: macro 0 A_BIST_DIN or A_BIST_BM changed at edge [0-9]*)

check-pop-rule-case: $(MEMORY_RULES)/files.f
	$(call rule_case,pop_rule,rounding,TG_BENCH_CLOSE_POPS,MISMATCH at clock [0-9]*: tile 0 pops in two clocks in a row while running)

check-compare-rule-case: $(MEMORY_RULES)/files.f
	$(call rule_case,compare_rule,memtest_fault,TG_BENCH_LATE_PATTERN,MISMATCH at clock [0-9]*: macro [01] A_BIST_DIN changed at edge [0-9]* ahead of the compare of its read)

# PORT SELECT RULE
# The offset macros' wrapper as it stood in release 1.3, whose functional
# enables follow a memory test access as well. The probe bench must fail on it
# with the port select rule's message.
PORT_SELECT      := $(MEMORY_RULES)/port_select
PORT_SELECT_MISS := MISMATCH at clock [0-9]*: macro [0-9]* A_MEN, A_WEN, A_REN at [01]* with A_BIST_EN high

$(PORT_SELECT)/files.f: rtl/tg_sram_256x64.sv FORCE
	@mkdir -p $(@D)
	@sed 's/^\( *\.A_[MWR]EN *(.*_enable\) & ~bist_port)/\1)/' $< > $(@D)/tg_sram_256x64.sv
	@test "$$(diff $< $(@D)/tg_sram_256x64.sv | grep -c '^>')" -eq 3 \
	    || { echo "FAIL  case port_select_rule: $< has no three gated functional enables to undo"; exit 1; }
	@printf '%s\n' $(patsubst rtl/tg_sram_256x64.sv,$(@D)/tg_sram_256x64.sv,$(MEMORY_RULES_FILES)) > $@

.PHONY: check-port-select-rule-case
check-port-select-rule-case: $(PORT_SELECT)/files.f
	@start=$$SECONDS; log=$(PORT_SELECT)/run.log; \
	$(call simulate,$<,tg_tb,FUNCTIONAL TG_BENCH_PROBES TG_BENCH_MEMORY) +test=memtest +period_ns=6.666 \
	    > $$log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(PORT_SELECT_MISS)' $$log; then \
	    echo "PASS  case port_select_rule: the run failed on its rule  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 10 'MISMATCH' $$log || true; \
	    echo "FAIL  case port_select_rule: exit $$status, no '$(PORT_SELECT_MISS)', log in $$log"; \
	    exit 1; \
	fi

help: memory-rules-help
.PHONY: memory-rules-help
memory-rules-help:
	@echo "make check-bist-pin-rule-case  the BIST pin rule on a data pin that turns over at a write, which must fail"
	@echo "make check-pop-rule-case       the pop rule on two pops in a row at tile 0, which must fail"
	@echo "make check-compare-rule-case   the compare rule on a pattern turned in the clock before a compare, which must fail"
	@echo "make check-port-select-rule-case  the port select rule on the offset macros' wrapper of release 1.3, which must fail"
