# PROOFS OF THE SURVIVING MUTANTS
# Two mutants of the sign-off's check at the top change nothing at the ports,
# the tile clocks or the period macros. Each is proved equal to the RTL on a
# miter of the RTL and a copy of it with the mutant applied, by a sequential
# check in Yosys's ABC under the inputs that functional mode allows. The
# equivalence checker gives no answer on these pairs (mutant-equiv-attempt).
# Each proof runs once more with its input rule dropped, and must then find
# the difference.
MUTANT_PROOFS  := $(BUILD)/mutant_proofs
MUTANT_RTL     := $(sort $(wildcard rtl/*.sv))
MUTANT_SCRIPTS := $(wildcard tests/mutants/*.tcl tests/mutants/*.sv)
MITER_TOOL     := yosys -q -c
SEQUENCE_TOOL  := yosys-abc -c
SEQUENCE_PROOF := strash; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500
PROOF_SECONDS  := 600
SRAM_VERILOG   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# burst_sync_reset: u_burst_sync.centre_pulse is never reset. The whole top,
# with the tiles and macros cut out at their pins. The burst sync, the tclk
# reset synchronizer and the four wake registers stay apart in each design,
# and every other register is shared.
burst_sync_reset_MUTANT := burst_sync_reset
burst_sync_reset_TOP    := tg_top
burst_sync_reset_FILES  := $(MUTANT_RTL)
burst_sync_reset_CELLS  := tests/mutants/gate_cell.sv
burst_sync_reset_BOXES  := tg_tile RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
burst_sync_reset_MODELS := $(addprefix $(SRAM_VERILOG)/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                             RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
burst_sync_reset_KEEP   := u_burst_sync.* u_tclk_reset.* *.u_slice.wake
burst_sync_reset_ENV    := top_env
burst_sync_reset_FREED  := FREE_TEST_MODE

# pop_due_link_reset: pop_due no longer waits for the link reset to end. The
# group control alone, whose link_reset lasts at least two clocks.
pop_due_link_reset_MUTANT := pop_due_link_reset
pop_due_link_reset_TOP    := tg_group_control
pop_due_link_reset_FILES  := rtl/tg_group_control.sv
pop_due_link_reset_ENV    := group_env
pop_due_link_reset_FREED  := SHORT_LINK_RESET

# pop_due_link_reset_tile: the same mutant over the whole tile, with the rule
# at the tile's link_rst port. ABC gave up on it after 34 minutes with no
# answer, so it stays out of check-mutant-proofs.
pop_due_link_reset_tile_MUTANT := pop_due_link_reset
pop_due_link_reset_tile_TOP    := tg_tile
pop_due_link_reset_tile_FILES  := $(TILE_RTL)
pop_due_link_reset_tile_CELLS  := tests/mutants/gate_cell.sv
pop_due_link_reset_tile_ENV    := tile_env

# $(MUTANT_PROOFS)/NAME/miter.il, with the mutated RTL beside it
$(MUTANT_PROOFS)/%/miter.il: $(MUTANT_RTL) $(MUTANT_SCRIPTS)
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
	@AIGER_MITER=$(MUTANT_PROOFS)/$(1)/miter.il AIGER_ENV=tests/mutants/$($(1)_ENV).sv AIGER_TOP=$($(1)_ENV) \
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
check-mutant-proofs: $(MUTANT_PROOFS)/burst_sync_reset/miter.il $(MUTANT_PROOFS)/pop_due_link_reset/miter.il
	$(call sequence_proof,burst_sync_reset,legal,,Networks are equivalent)
	$(call sequence_proof,burst_sync_reset,freed,$(burst_sync_reset_FREED),Networks are not equivalent)
	$(call sequence_proof,pop_due_link_reset,legal,,Networks are equivalent)
	$(call sequence_proof,pop_due_link_reset,freed,$(pop_due_link_reset_FREED),Networks are not equivalent)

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

help: mutants-help
.PHONY: mutants-help
mutants-help:
	@echo "make check-mutant-proofs  the two surviving mutants of the top proved equal to the RTL"
	@echo "make mutant-proof-tile    the group control's mutant over the whole tile (undecided so far)"
	@echo "make mutant-equiv-attempt the burst sync mutant in the equivalence checker (no answer so far)"
