# TOP LOCKSTEP AGAINST RELEASE 1.2
# Release 1.2's top is taken from git at run time, with its modules and its
# package renamed to old_tg_*. tests/lockstep/top_lockstep.sv takes tg_top's
# place in the design's bench and runs it beside the current top, which is
# renamed lockstep_current_tg_top. Every output port must agree at every
# edge of both clocks in each of the bench's runs below. The runs are
# targets of their own, so make -j4 runs four at once.
TOP_LOCKSTEP         := $(BUILD)/lockstep_top
TOP_LOCKSTEP_RELEASE := bbd0b10
TOP_LOCKSTEP_TESTS   := workload coprime memtest lclk_reset tclk_reset overflow config_then_run underrun \
                        rounding status idle_wake sync_rules
TOP_LOCKSTEP_RUNS    := $(addprefix top-lockstep-,$(TOP_LOCKSTEP_TESTS))

# The RTL files, in the order that design.json lists them.
design_files = python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'

# Bench files behind the current RTL. The kit's macro models go last,
# because their timescale would otherwise carry over to the files behind them.
TOP_LOCKSTEP_BENCH := tests/lockstep/top_lockstep.sv model/tg_model.sv tb/tg_tb.sv $(SRAM_MODELS)

$(TOP_LOCKSTEP)/release/files.f: FORCE
	@command -v git > /dev/null || { echo "FAIL  top_lockstep: git is not installed"; exit 1; }
	@git rev-parse --git-dir > /dev/null \
	    || { echo "FAIL  top_lockstep: $(CURDIR) is not a git checkout that git can read"; exit 1; }
	@git cat-file -e '$(TOP_LOCKSTEP_RELEASE)^{commit}' 2> /dev/null \
	    || { echo "FAIL  top_lockstep: commit $(TOP_LOCKSTEP_RELEASE) of release 1.2 is not in this repository"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@git show '$(TOP_LOCKSTEP_RELEASE):design.json' 2> /dev/null | $(design_files) > $(@D)/sources \
	    || { echo "FAIL  top_lockstep: no list of RTL files in design.json at commit $(TOP_LOCKSTEP_RELEASE)"; exit 1; }
	@for file in $$(cat $(@D)/sources); do \
	    git show '$(TOP_LOCKSTEP_RELEASE):'$$file > $(@D)/$$(basename $$file) 2> /dev/null \
	        || { echo "FAIL  top_lockstep: $$file is missing at commit $(TOP_LOCKSTEP_RELEASE)"; exit 1; }; \
	done
	@sed 's|^.*/|$(@D)/|' $(@D)/sources > $(@D)/files.new
	@names=$$(sed -n 's/^ *\(module\|package\) \(tg_[a-z0-9_]*\).*/\2/p' $$(cat $(@D)/files.new) | paste -sd '|'); \
	sed -E -i "s/\b($$names)\b/old_\1/g" $$(cat $(@D)/files.new); \
	if grep -n -w -E 'tg_[a-z0-9_]+' $$(cat $(@D)/files.new); then \
	    echo "FAIL  top_lockstep: a tg_ name above is left in release 1.2's files"; exit 1; \
	fi
	@grep -q '^module old_tg_top\b' $$(cat $(@D)/files.new) \
	    || { echo "FAIL  top_lockstep: release 1.2's files hold no module tg_top"; exit 1; }
	@mv $(@D)/files.new $@

# $(call top_lockstep_sources,FOLDER,RTL_FOLDER) lists the current side in
# FOLDER/files.f: the RTL of RTL_FOLDER in design.json's order, with
# tg_top.sv replaced by a copy in FOLDER whose module is renamed.
define top_lockstep_sources
	@mkdir -p $(1)
	@$(design_files) < design.json > $(1)/sources \
	    || { echo "FAIL  top_lockstep: no list of RTL files in design.json"; exit 1; }
	@grep -qx 'rtl/tg_top.sv' $(1)/sources || { echo "FAIL  top_lockstep: design.json does not list rtl/tg_top.sv"; exit 1; }
	@sed 's/^module tg_top\b/module lockstep_current_tg_top/' $(2)/tg_top.sv > $(1)/tg_top.sv
	@grep -q '^module lockstep_current_tg_top\b' $(1)/tg_top.sv \
	    || { echo "FAIL  top_lockstep: no module tg_top in $(2)/tg_top.sv"; exit 1; }
	@{ echo tb/tg_gate_cell.sv; \
	   sed 's|^rtl/|$(2)/|; s|^$(2)/tg_top.sv$$|$(1)/tg_top.sv|' $(1)/sources; \
	   printf '%s\n' $(TOP_LOCKSTEP_BENCH); } > $(1)/files.f
endef

$(TOP_LOCKSTEP)/current/files.f: $(TOP_LOCKSTEP)/release/files.f
	$(call top_lockstep_sources,$(@D),rtl)

# $(call top_lockstep_run,NAME,FILE_LIST,TEST) runs the bench into
# $(TOP_LOCKSTEP)/NAME.log and leaves the simulator's exit code in $$status.
top_lockstep_run = $(call simulate,$(TOP_LOCKSTEP)/release/files.f $(2),tg_tb,FUNCTIONAL) +test=$(3) +period_ns=6.666 \
                   > $(TOP_LOCKSTEP)/$(1).log 2>&1 && status=0 || status=$$?

# A run passes on the bench's own pass, no mismatch and at least one
# comparison at the edges of each clock.
.PHONY: $(TOP_LOCKSTEP_RUNS)
$(TOP_LOCKSTEP_RUNS): top-lockstep-%: $(TOP_LOCKSTEP)/current/files.f
	@start=$$SECONDS; log=$(TOP_LOCKSTEP)/$*.log; \
	$(call top_lockstep_run,$*,$(TOP_LOCKSTEP)/current/files.f,$*); \
	counts=$$(sed -n 's/^lockstep: \([0-9]*\) comparisons at tclk edges, \([0-9]*\) at lclk edges, 0 mismatches$$/\1 \2/p' $$log); \
	read -r tclk_compares lclk_compares <<< "$$counts"; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && [ "$$(tail -n 1 $$log)" = "LOCKSTEP PASS" ] \
	   && ! grep -q 'LOCKSTEP MISMATCH' $$log && [ "$${tclk_compares:-0}" -gt 0 ] && [ "$${lclk_compares:-0}" -gt 0 ]; then \
	    echo "PASS  top_lockstep $*: $$tclk_compares tclk and $$lclk_compares lclk edges compared  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 12 'LOCKSTEP\|^lockstep:\|BENCH\|^ERROR\|^FATAL' $$log || tail -n 20 $$log; \
	    echo "FAIL  top_lockstep $*: exit $$status, log in $$log"; \
	    exit 1; \
	fi

.PHONY: check-top-lockstep check-top-lockstep-case
check-top-lockstep: $(TOP_LOCKSTEP_RUNS)

# The current RTL with the status word loaded one lclk clock after
# status_ack rises rather than with it. The lockstep must fail on it with a
# mismatch at status_data.
TOP_LOCKSTEP_CASE := $(TOP_LOCKSTEP)/case

check-top-lockstep-case: $(TOP_LOCKSTEP)/release/files.f
	@rm -rf $(TOP_LOCKSTEP_CASE)
	@mkdir -p $(TOP_LOCKSTEP_CASE)/rtl
	@cp rtl/*.sv $(TOP_LOCKSTEP_CASE)/rtl/
	@sed -i 's/^\( *\)if (acknowledge_synced && !status_ack) begin$$/\1if (status_ack) begin/' \
	    $(TOP_LOCKSTEP_CASE)/rtl/tg_status_read.sv
	@if [ $$(grep -c 'if (acknowledge_synced && !status_ack) begin' rtl/tg_status_read.sv) -ne 1 ] \
	   || grep -q 'if (acknowledge_synced && !status_ack) begin' $(TOP_LOCKSTEP_CASE)/rtl/tg_status_read.sv; then \
	    echo "FAIL  case top_lockstep: the status word load in rtl/tg_status_read.sv was not found"; exit 1; \
	fi
	$(call top_lockstep_sources,$(TOP_LOCKSTEP_CASE),$(TOP_LOCKSTEP_CASE)/rtl)
	@start=$$SECONDS; log=$(TOP_LOCKSTEP)/case.log; \
	$(call top_lockstep_run,case,$(TOP_LOCKSTEP_CASE)/files.f,workload); \
	if [ $$status -ne 0 ] && grep -q '^LOCKSTEP MISMATCH .*: status_data is ' $$log; then \
	    grep -m 1 'LOCKSTEP MISMATCH' $$log; \
	    echo "PASS  case top_lockstep: the lockstep failed on the late status word  ($$((SECONDS - start)) s)"; \
	elif [ $$status -eq 0 ]; then \
	    echo "FAIL  case top_lockstep: the lockstep passed, log in $$log"; exit 1; \
	else \
	    tail -n 20 $$log; \
	    echo "FAIL  case top_lockstep: the run stopped without a mismatch at status_data (exit $$status), log in $$log"; exit 1; \
	fi

help: top-lockstep-help
.PHONY: top-lockstep-help
top-lockstep-help:
	@echo "make check-top-lockstep       the top against release 1.2's top in five bench runs, every port at every clock edge"
	@echo "make check-top-lockstep-case  the same on a top whose status word comes a clock late, which must fail"
