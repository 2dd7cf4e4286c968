# PROOFS OF THE SURVIVING MUTANTS
# Two mutants of the sign-off's check at the top, and one more of its check
# at the tile, change nothing at the ports, the tile clocks or the period
# macros. Each is proved equal to the RTL on a miter of the RTL and a copy of
# it with the mutant applied, by a sequential check in Yosys's ABC under the
# inputs that functional mode allows. The equivalence checker gives no answer
# on the two of the top (mutant-equiv-attempt).
# Each proof runs once more with its input rule dropped, and must then find
# the difference.
MUTANT_PROOFS  := $(BUILD)/mutant_proofs
MUTANT_RTL     := $(sort $(wildcard rtl/*.sv))
MUTANT_SCRIPTS := $(wildcard tests/mutants/*.tcl tests/mutants/*.sv)
MUTANT_CELLS   := tests/mutants/gate_cell.sv tb/tg_metal_cells.sv
MITER_TOOL     := yosys -q -c
SEQUENCE_TOOL  := yosys-abc -c
SEQUENCE_PROOF := strash; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500
PROOF_SECONDS  := 600
SRAM_VERILOG   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MUTANT_SRAMS   := $(addprefix $(SRAM_VERILOG)/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# burst_sync_reset: u_burst_sync.centre_pulse is never reset. The whole top,
# with the tiles and macros cut out at their pins. The burst sync, the tclk
# reset synchronizer and the four wake registers stay apart in each design,
# and every other register is shared.
burst_sync_reset_MUTANT := burst_sync_reset
burst_sync_reset_TOP    := tg_top
burst_sync_reset_FILES  := $(MUTANT_RTL)
burst_sync_reset_CELLS  := $(MUTANT_CELLS)
burst_sync_reset_BOXES  := tg_tile RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
burst_sync_reset_MODELS := $(MUTANT_SRAMS)
burst_sync_reset_KEEP   := u_burst_sync.* u_tclk_reset.* *.u_slice.wake
burst_sync_reset_ENV    := top_env
burst_sync_reset_FREED  := FREE_TEST_MODE

# pop_due_link_reset: pop_due no longer waits for the link reset to end. The
# group control alone, whose link_reset lasts at least two clocks or finds
# the prefetch queue empty (link_reset_rule).
pop_due_link_reset_MUTANT := pop_due_link_reset
pop_due_link_reset_TOP    := tg_group_control
pop_due_link_reset_FILES  := rtl/tg_group_control.sv
pop_due_link_reset_ENV    := group_env
pop_due_link_reset_FREED  := SHORT_LINK_RESET

# late_base_enable: late_base loads middle_base in every clock but stage 4.
# The launch pipeline alone, whose pops are at least two clocks apart, so
# middle_base holds the vector from stage 3 through stage 4 and late_base
# still holds it when adder_base samples it in stage 5.
late_base_enable_MUTANT := late_base_enable
late_base_enable_TOP    := tg_launch_pipeline
late_base_enable_FILES  := rtl/tg_launch_pipeline.sv
late_base_enable_ENV    := launch_env
late_base_enable_FREED  := CLOSE_POPS

# pop_due_link_reset_tile: the same mutant over the whole tile, with the rule
# at the tile's link_rst port. ABC gives no answer on it within 30 minutes,
# so it stays out of check-mutant-proofs.
pop_due_link_reset_tile_MUTANT := pop_due_link_reset
pop_due_link_reset_tile_TOP    := tg_tile
pop_due_link_reset_tile_FILES  := $(TILE_RTL)
pop_due_link_reset_tile_CELLS  := tests/mutants/gate_cell.sv
pop_due_link_reset_tile_ENV    := tile_env

# link_reset_rule: no mutant, but the input rule of pop_due_link_reset, from
# the reset pins to the group control of tile 0. The whole top is read, and
# every register outside the path is cut out, so that it may take any value.
link_reset_rule_DESIGN := design.il
link_reset_rule_TOP    := tg_top
link_reset_rule_FILES  := $(MUTANT_RTL)
link_reset_rule_CELLS  := $(MUTANT_CELLS)
link_reset_rule_BOXES  := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
link_reset_rule_MODELS := $(MUTANT_SRAMS)
link_reset_rule_KEEP   := u_tclk_reset.* u_tclk_link_reset.* g_group[0].u_slice.wake g_group[0].u_slice.link_rst \
                          g_group[0].u_slice.u_prefetch.pf_valid u_tile0.wake_q u_tile0.u_clock_gate.* \
                          u_tile0.link_rst_q u_tile0.pf_valid_q u_tile0.u_prefetch.count u_tile0.u_control.*
link_reset_rule_PROBES := tclk_reset_n u_tile0.link_rst u_tile0.clock u_tile0.link_rst_q u_tile0.prefetch_empty
link_reset_rule_ENV    := rule_env
link_reset_rule_FREED  := SHORT_LINK_RESET

$(MUTANT_PROOFS)/link_reset_rule/design.il: $(MUTANT_RTL) $(MUTANT_SCRIPTS) $(MUTANT_CELLS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@RULE_TOP=$(link_reset_rule_TOP) RULE_FILES="$(link_reset_rule_FILES)" RULE_CELLS="$(link_reset_rule_CELLS)" \
	 RULE_BOXES="$(link_reset_rule_BOXES)" RULE_BOX_MODELS="$(link_reset_rule_MODELS)" RULE_KEEP="$(link_reset_rule_KEEP)" \
	 RULE_PROBES="$(link_reset_rule_PROBES)" RULE_OUT=$@ $(MITER_TOOL) tests/mutants/rule.tcl > $(@D)/design.log 2>&1 \
	 || { tail -n 5 $(@D)/design.log; echo "FAIL  link_reset_rule: no design, log in $(@D)/design.log"; exit 1; }

# $(MUTANT_PROOFS)/NAME/miter.il, with the mutated RTL beside it
$(MUTANT_PROOFS)/%/miter.il: $(MUTANT_RTL) $(MUTANT_SCRIPTS) $(MUTANT_CELLS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@tclsh tests/mutants/make_mutant.tcl $($*_MUTANT) rtl $(@D)/rtl > $(@D)/mutant.log
	@MITER_TOP=$($*_TOP) MITER_GOLDEN="$($*_FILES)" MITER_MUTANT="$(patsubst rtl/%,$(@D)/rtl/%,$($*_FILES))" \
	 MITER_CELLS="$($*_CELLS)" MITER_BOXES="$($*_BOXES)" MITER_BOX_MODELS="$($*_MODELS)" MITER_KEEP="$($*_KEEP)" \
	 MITER_OUT=$@ $(MITER_TOOL) tests/mutants/miter.tcl > $(@D)/miter.log 2>&1 \
	 || { tail -n 5 $(@D)/miter.log; echo "FAIL  mutant $*: no miter, log in $(@D)/miter.log"; exit 1; }

# $(call sequence_proof,NAME,CASE,DEFINES,VERDICT) passes when ABC ends with
# VERDICT. A time-out or any other end fails.
define sequence_proof
	@AIGER_MITER=$(MUTANT_PROOFS)/$(1)/$(or $($(1)_DESIGN),miter.il) AIGER_ENV=tests/mutants/$($(1)_ENV).sv AIGER_TOP=$($(1)_ENV) \
	 AIGER_DEFINES="$(3)" AIGER_OUT=$(MUTANT_PROOFS)/$(1)/$(2).aig \
	 $(MITER_TOOL) tests/mutants/aiger.tcl > $(MUTANT_PROOFS)/$(1)/$(2)_aiger.log 2>&1
	@start=$$SECONDS; \
	( cd $(MUTANT_PROOFS)/$(1) && prlimit --cpu=$(PROOF_SECONDS) $(SEQUENCE_TOOL) "read_aiger $(2).aig; $(SEQUENCE_PROOF)" ) \
	    > $(MUTANT_PROOFS)/$(1)/$(2).log 2>&1 || true; \
	if grep -qi '^$(4)' $(MUTANT_PROOFS)/$(1)/$(2).log; then \
	    echo "PASS  mutant $(1), $(2): $(4)  ($$((SECONDS - start)) s)"; \
	else \
	    tail -n 3 $(MUTANT_PROOFS)/$(1)/$(2).log; \
	    echo "FAIL  mutant $(1), $(2): no '$(4)', log in $(MUTANT_PROOFS)/$(1)/$(2).log"; \
	    exit 1; \
	fi
endef

.PHONY: check-mutant-proofs mutant-proof-tile
check-mutant-proofs: $(MUTANT_PROOFS)/burst_sync_reset/miter.il $(MUTANT_PROOFS)/pop_due_link_reset/miter.il \
                     $(MUTANT_PROOFS)/late_base_enable/miter.il $(MUTANT_PROOFS)/link_reset_rule/design.il
	$(call sequence_proof,burst_sync_reset,legal,,Networks are equivalent)
	$(call sequence_proof,burst_sync_reset,freed,$(burst_sync_reset_FREED),Networks are not equivalent)
	$(call sequence_proof,pop_due_link_reset,legal,,Networks are equivalent)
	$(call sequence_proof,pop_due_link_reset,freed,$(pop_due_link_reset_FREED),Networks are not equivalent)
	$(call sequence_proof,late_base_enable,legal,,Networks are equivalent)
	$(call sequence_proof,late_base_enable,freed,$(late_base_enable_FREED),Networks are not equivalent)
	$(call sequence_proof,link_reset_rule,legal,,Networks are equivalent)
	$(call sequence_proof,link_reset_rule,freed,$(link_reset_rule_FREED),Networks are not equivalent)

mutant-proof-tile: PROOF_SECONDS := 3600
mutant-proof-tile: $(MUTANT_PROOFS)/pop_due_link_reset_tile/miter.il
	$(call sequence_proof,pop_due_link_reset_tile,legal,,Networks are equivalent)

# EQUIVALENCE CHECKER ON THE BURST SYNC MUTANT
# The synthesized mutant against the RTL of the top, both after the reset.
# The checker pairs the registers but finds no relation that holds across a
# reset of tclk alone, and ends with no answer, which fails here.
MUTANT_EQUIV     := $(MUTANT_PROOFS)/burst_sync_reset_equiv
MUTANT_EQUIV_RTL := $(MUTANT_PROOFS)/burst_sync_reset/rtl
EQUIV_MUTANT_JOB := tools/equiv_mutant_top.yaml

.PHONY: mutant-equiv-attempt
mutant-equiv-attempt: $(MUTANT_PROOFS)/burst_sync_reset/miter.il
	@rm -rf $(MUTANT_EQUIV)
	@mkdir -p $(MUTANT_EQUIV)/in
	SYNTH_TOP=tg_top SYNTH_SOURCES="$(patsubst rtl/%,$(MUTANT_EQUIV_RTL)/%,$(TOP_RTL) rtl/tg_tile.sv)" SYNTH_BLACKBOX=tg_tile \
	SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(MUTANT_EQUIV)/synth SYNTH_NETLIST=$(MUTANT_EQUIV)/in/netlist.v \
	SYNTH_LIBS="$(SLOW_LIB) $(TOP_MACRO_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	$(SYNTH_TOOL) tools/top_synth.tcl > $(MUTANT_EQUIV)/synth.log 2>&1
	$(call equiv_reference,tg_top,$(CHECK_TOP_RTL) rtl/tg_tile.sv,,$(MUTANT_EQUIV)/in/ref.v,tg_tile,$(TOP_MACRO_LIBS)) \
	    > $(MUTANT_EQUIV)/ref.log 2>&1
	@cp -r $(MUTANT_EQUIV)/synth/stages $(MUTANT_EQUIV)/in/stages
	@cp $(SLOW_LIB) $(MUTANT_EQUIV)/in/cells.lib
	@cp $(TOP_MACRO_LIBS) $(MUTANT_EQUIV)/in/
	@cp $(EQUIV_MUTANT_JOB) $(MUTANT_EQUIV)/job.yaml
	@start=$$SECONDS; \
	if ( $(call prove,$(MUTANT_EQUIV)) ); then \
	    echo "PASS  mutant_equiv_burst_sync_reset  ($$((SECONDS - start)) s)"; \
	else \
	    echo "FAIL  mutant_equiv_burst_sync_reset, log in $(MUTANT_EQUIV)/run.log"; \
	    exit 1; \
	fi

# LINK RESET RULE IN THE PROBE BENCH
# tb/tg_link_reset_rule.sv binds the rule's assertions into every tile. Each
# run must pass and report at least one link reset at a tile port and one at
# a group control. late_release starts with a link reset that outlasts the
# tclk reset by one clock, and must show the tail that the rules excuse.
LINK_RULE       := $(BUILD)/link_reset_rule
LINK_RULE_FILES := tb/tg_gate_cell.sv tb/tg_metal_cells.sv $(MUTANT_RTL) model/tg_model.sv tb/tg_probes.sv \
                   tb/tg_link_reset_rule.sv tb/tg_tb.sv $(MUTANT_SRAMS)
LINK_RULE_PORT  := ^LINK RESET tile [0-3] link_rst high for [0-9]* tclk clocks
LINK_RULE_GROUP := ^LINK RESET tile [0-3] group link_reset high for [0-9]* group clocks

$(LINK_RULE)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LINK_RULE_FILES) > $@

# $(call link_rule_run,NAME,TEST,DEFINES) runs the probe bench into
# $(LINK_RULE)/NAME.log and leaves the simulator's exit code in $$status.
link_rule_run = $(call simulate,$(LINK_RULE)/files.f,tg_tb,FUNCTIONAL TG_BENCH_PROBES $(3)) +test=$(2) +period_ns=6.666 \
                > $(LINK_RULE)/$(1).log 2>&1 && status=0 || status=$$?

# $(call link_rule_check,NAME,TEST,DEFINES,EXCUSED) passes when the run
# passes and has judged link resets at both places, and with EXCUSED set,
# when it has also excused a short one at both.
define link_rule_check
	@start=$$SECONDS; log=$(LINK_RULE)/$(1).log; \
	$(call link_rule_run,$(1),$(2),$(3)); \
	port=$$(grep -c '$(LINK_RULE_PORT)' $$log || true); \
	group=$$(grep -c '$(LINK_RULE_GROUP)' $$log || true); \
	tails=$$(grep -c '$(LINK_RULE_PORT), tail of a tclk reset$$' $$log || true); \
	empty=$$(grep -c '$(LINK_RULE_GROUP), prefetch queue empty$$' $$log || true); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'MISMATCH' $$log \
	   && [ $$port -gt 0 ] && [ $$group -gt 0 ] && { [ -z "$(4)" ] || { [ $$tails -gt 0 ] && [ $$empty -gt 0 ]; }; }; then \
	    echo "PASS  link_reset_rule $(1): link resets at tile ports $$port ($$tails tails), at group controls $$group ($$empty with the prefetch queue empty)  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 20 'MISMATCH\|^LINK RESET' $$log || true; tail -n 3 $$log; \
	    echo "FAIL  link_reset_rule $(1): exit $$status, link resets at tile ports $$port ($$tails tails), at group controls $$group ($$empty with the prefetch queue empty), log in $$log"; \
	    exit 1; \
	fi
endef

.PHONY: check-link-reset-rule check-link-reset-rule-case
check-link-reset-rule: $(LINK_RULE)/files.f
	$(call link_rule_check,lclk_reset,lclk_reset,)
	$(call link_rule_check,status,status,)
	$(call link_rule_check,late_release,lclk_reset,TG_BENCH_LATE_LINK_RELEASE,excused)

# A one-clock link reset forced at tile 0's port during a burst. The run must
# fail on both rules, each with its own message.
LINK_RULE_MISSES := 'MISMATCH at clock [0-9]*: tile 0 link_rst high for 1 tclk clocks, at least 7 expected' \
                    'MISMATCH at clock [0-9]*: tile 0 group link_reset high for 1 group clocks, at least 2 expected'

check-link-reset-rule-case: $(LINK_RULE)/files.f
	@start=$$SECONDS; log=$(LINK_RULE)/short_link_reset.log; \
	$(call link_rule_run,short_link_reset,lclk_reset,TG_BENCH_SHORT_LINK_RESET); \
	missing=0; \
	for message in $(LINK_RULE_MISSES); do grep -q "$$message" $$log || missing=$$((missing + 1)); done; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then \
	    echo "PASS  case link_reset_rule: the run failed on both rules  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 10 'MISMATCH\|^LINK RESET\|forced' $$log || true; \
	    echo "FAIL  case link_reset_rule: exit $$status, $$missing of the rules' messages missing, log in $$log"; \
	    exit 1; \
	fi

help: mutants-help
.PHONY: mutants-help
mutants-help:
	@echo "make check-mutant-proofs         the two surviving mutants of the top and the launch pipeline's of the tile"
	@echo "                                 proved equal to the RTL, and the link reset rule that one of them needs,"
	@echo "                                 proved from the reset pins"
	@echo "make check-link-reset-rule       the link reset rule's assertions in the probe bench runs with link resets"
	@echo "make check-link-reset-rule-case  the same assertions on a one-clock link reset, which must fail"
	@echo "make mutant-proof-tile           the group control's mutant over the whole tile (undecided so far)"
	@echo "make mutant-equiv-attempt        the burst sync mutant in the equivalence checker (no answer so far)"
