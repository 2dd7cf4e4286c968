# TOP LOCKSTEP AGAINST RELEASE 1.3
# Release 1.3's top is taken from git at run time, with its modules and its
# package renamed to old_tg_*. tests/lockstep/top_lockstep.sv takes tg_top's
# place in a bench and runs it beside the current top, which is renamed
# lockstep_current_tg_top. Every output port must agree at every edge of
# both clocks, with one exception: after a read of the revision address
# 0x28, status_data must hold the revision word in the current top and zero
# in release 1.3. The design's bench drives the twelve runs below, and a
# short bench of status reads drives one more. The runs are targets of their
# own, so make -j4 runs four at once.
TOP_LOCKSTEP         := $(BUILD)/lockstep_top
TOP_LOCKSTEP_RELEASE := 4c0309c
TOP_LOCKSTEP_TESTS   := workload coprime memtest lclk_reset tclk_reset overflow config_then_run underrun \
                        rounding status idle_wake sync_rules
TOP_LOCKSTEP_RUNS    := $(addprefix top-lockstep-,$(TOP_LOCKSTEP_TESTS))

# The RTL files, in the order that design.json lists them.
design_files = python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'

# Models of the kit's cells that the current RTL instantiates. Release 1.3
# needs the clock gate alone.
TOP_LOCKSTEP_CELLS := tb/tg_gate_cell.sv tb/tg_metal_cells.sv

# The benches. The kit's macro models go last, because their timescale
# would otherwise carry over to the files behind them.
TOP_LOCKSTEP_BENCH          := model/tg_model.sv tb/tg_tb.sv $(SRAM_MODELS)
TOP_LOCKSTEP_REVISION_BENCH := tests/lockstep/top_lockstep_revision_tb.sv $(SRAM_MODELS)

$(TOP_LOCKSTEP)/release/files.f: FORCE
	@command -v git > /dev/null || { echo "FAIL  top_lockstep: git is not installed"; exit 1; }
	@git rev-parse --git-dir > /dev/null \
	    || { echo "FAIL  top_lockstep: $(CURDIR) is not a git checkout that git can read"; exit 1; }
	@git cat-file -e '$(TOP_LOCKSTEP_RELEASE)^{commit}' 2> /dev/null \
	    || { echo "FAIL  top_lockstep: commit $(TOP_LOCKSTEP_RELEASE) of release 1.3 is not in this repository"; exit 1; }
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
	    echo "FAIL  top_lockstep: a tg_ name above is left in release 1.3's files"; exit 1; \
	fi
	@grep -q '^module old_tg_top\b' $$(cat $(@D)/files.new) \
	    || { echo "FAIL  top_lockstep: release 1.3's files hold no module tg_top"; exit 1; }
	@mv $(@D)/files.new $@

# $(call top_lockstep_sources,FOLDER,RTL_FOLDER) writes the current side to
# FOLDER/files.f: the cell models, then the RTL of RTL_FOLDER in design.json's
# order with tg_top.sv replaced by a copy in FOLDER whose module is renamed,
# then the lockstep. FOLDER/bench.f and FOLDER/revision.f list the benches.
define top_lockstep_sources
	@mkdir -p $(1)
	@$(design_files) < design.json > $(1)/sources \
	    || { echo "FAIL  top_lockstep: no list of RTL files in design.json"; exit 1; }
	@grep -qx 'rtl/tg_top.sv' $(1)/sources || { echo "FAIL  top_lockstep: design.json does not list rtl/tg_top.sv"; exit 1; }
	@sed 's/^module tg_top\b/module lockstep_current_tg_top/' $(2)/tg_top.sv > $(1)/tg_top.sv
	@grep -q '^module lockstep_current_tg_top\b' $(1)/tg_top.sv \
	    || { echo "FAIL  top_lockstep: no module tg_top in $(2)/tg_top.sv"; exit 1; }
	@{ printf '%s\n' $(TOP_LOCKSTEP_CELLS); \
	   sed 's|^rtl/|$(2)/|; s|^$(2)/tg_top.sv$$|$(1)/tg_top.sv|' $(1)/sources; \
	   echo tests/lockstep/top_lockstep.sv; } > $(1)/files.f
	@printf '%s\n' $(TOP_LOCKSTEP_BENCH) > $(1)/bench.f
	@printf '%s\n' $(TOP_LOCKSTEP_REVISION_BENCH) > $(1)/revision.f
endef

$(TOP_LOCKSTEP)/current/files.f: $(TOP_LOCKSTEP)/release/files.f
	$(call top_lockstep_sources,$(@D),rtl)

# $(call top_lockstep_run,LOG,FOLDER,BENCH) runs FOLDER's current top in the
# design's bench (BENCH is a test name) or in the revision bench (BENCH is
# revision), writes $(TOP_LOCKSTEP)/LOG.log and leaves the simulator's exit
# code in $$status.
top_lockstep_run = $(if $(filter revision,$(3)), \
                     $(call simulate,$(TOP_LOCKSTEP)/release/files.f $(2)/files.f $(2)/revision.f,top_lockstep_revision_tb,FUNCTIONAL), \
                     $(call simulate,$(TOP_LOCKSTEP)/release/files.f $(2)/files.f $(2)/bench.f,tg_tb,FUNCTIONAL) \
                       +test=$(3) +period_ns=6.666) \
                   > $(TOP_LOCKSTEP)/$(1).log 2>&1 && status=0 || status=$$?

# Counts that the lockstep prints last, read from the log in $$log.
top_lockstep_counts = compares=$$(sed -n 's/^lockstep: \([0-9]*\) comparisons at tclk edges, \([0-9]*\) at lclk edges, 0 mismatches$$/\1 \2/p' $$log); \
                      read -r tclk_compares lclk_compares <<< "$$compares"; \
                      revision_reads=$$(sed -n 's/^lockstep: \([0-9]*\) reads of 0x28 returned$$/\1/p' $$log)

top_lockstep_passed = [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "LOCKSTEP PASS" ] && ! grep -q '^LOCKSTEP [A-Z]* at' $$log \
                      && [ "$${tclk_compares:-0}" -gt 0 ] && [ "$${lclk_compares:-0}" -gt 0 ] && [ -n "$$revision_reads" ]

# A bench run passes on the bench's own pass, no mismatch and at least one
# comparison at the edges of each clock.
.PHONY: $(TOP_LOCKSTEP_RUNS) top-lockstep-revision
$(TOP_LOCKSTEP_RUNS): top-lockstep-%: $(TOP_LOCKSTEP)/current/files.f
	@start=$$SECONDS; log=$(TOP_LOCKSTEP)/$*.log; \
	$(call top_lockstep_run,$*,$(TOP_LOCKSTEP)/current,$*); \
	$(top_lockstep_counts); \
	if $(top_lockstep_passed) && grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS  top_lockstep $*: $$tclk_compares tclk and $$lclk_compares lclk edges compared," \
	         "$$revision_reads reads of 0x28  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 12 'LOCKSTEP\|^lockstep:\|BENCH\|^MISMATCH\|^ERROR\|^FATAL' $$log || tail -n 20 $$log; \
	    echo "FAIL  top_lockstep $*: exit $$status, log in $$log"; \
	    exit 1; \
	fi

# The revision bench must return as many reads of 0x28 as the lockstep
# counts, so that a read the lockstep fails to follow cannot pass unseen.
top-lockstep-revision: $(TOP_LOCKSTEP)/current/files.f
	@start=$$SECONDS; log=$(TOP_LOCKSTEP)/revision.log; \
	$(call top_lockstep_run,revision,$(TOP_LOCKSTEP)/current,revision); \
	$(top_lockstep_counts); \
	issued=$$(sed -n 's/^revision bench: \([0-9]*\) reads of 0x28 returned$$/\1/p' $$log); \
	if $(top_lockstep_passed) && [ "$${issued:-0}" -gt 0 ] && [ "$$issued" = "$$revision_reads" ]; then \
	    echo "PASS  top_lockstep revision: $$revision_reads reads of 0x28 among other reads and resets," \
	         "$$tclk_compares tclk and $$lclk_compares lclk edges compared  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 12 'LOCKSTEP\|^lockstep:\|revision bench\|^ERROR\|^FATAL' $$log || tail -n 20 $$log; \
	    echo "FAIL  top_lockstep revision: exit $$status, $${issued:-no} reads of 0x28 returned" \
	         "and $${revision_reads:-none} counted, log in $$log"; \
	    exit 1; \
	fi

# The exception must be taken at least once in the design's bench, or it
# goes unchecked there.
.PHONY: check-top-lockstep check-top-lockstep-case
check-top-lockstep: $(TOP_LOCKSTEP_RUNS) top-lockstep-revision
	@reads=0; \
	for test in $(TOP_LOCKSTEP_TESTS); do \
	    count=$$(sed -n 's/^lockstep: \([0-9]*\) reads of 0x28 returned$$/\1/p' $(TOP_LOCKSTEP)/$$test.log); \
	    reads=$$((reads + $${count:-0})); \
	done; \
	if [ $$reads -eq 0 ]; then \
	    echo "FAIL  top_lockstep: no read of 0x28 returned in the $(words $(TOP_LOCKSTEP_TESTS)) bench runs"; \
	    exit 1; \
	fi; \
	echo "PASS  top_lockstep: $$reads reads of 0x28 returned in the $(words $(TOP_LOCKSTEP_TESTS)) bench runs"

# CASES
# Each case is a copy of the current RTL with one fault, which the lockstep
# must find at status_data:
#  - late: the status word is loaded one lclk clock after status_ack rises
#    rather than with it, in the workload run and in the revision bench
#  - revision: the revision word has metal revision 1
TOP_LOCKSTEP_CASES := $(TOP_LOCKSTEP)/case_late $(TOP_LOCKSTEP)/case_revision

# $(call top_lockstep_case,LOG,FOLDER,BENCH,PATTERN,FAULT) runs a case and
# requires a mismatch line that matches PATTERN.
define top_lockstep_case
	@start=$$SECONDS; log=$(TOP_LOCKSTEP)/$(1).log; \
	$(call top_lockstep_run,$(1),$(2),$(3)); \
	if [ $$status -ne 0 ] && grep -q '^LOCKSTEP MISMATCH .*: $(4)' $$log; then \
	    grep -m 1 '^LOCKSTEP MISMATCH .*: $(4)' $$log; \
	    echo "PASS  case top_lockstep $(1): the lockstep failed on $(5)  ($$((SECONDS - start)) s)"; \
	elif [ $$status -eq 0 ]; then \
	    echo "FAIL  case top_lockstep $(1): the lockstep passed on $(5), log in $$log"; exit 1; \
	else \
	    tail -n 20 $$log; \
	    echo "FAIL  case top_lockstep $(1): the run stopped without the mismatch at status_data (exit $$status), log in $$log"; \
	    exit 1; \
	fi

endef

check-top-lockstep-case: $(TOP_LOCKSTEP)/release/files.f
	@rm -rf $(TOP_LOCKSTEP_CASES)
	@for folder in $(TOP_LOCKSTEP_CASES); do mkdir -p $$folder/rtl && cp rtl/*.sv $$folder/rtl/; done

	@sed -i 's/^\( *\)if (acknowledge_synced && !status_ack) begin$$/\1if (status_ack) begin/' \
	    $(TOP_LOCKSTEP)/case_late/rtl/tg_status_read.sv
	@if [ $$(grep -c 'if (acknowledge_synced && !status_ack) begin' rtl/tg_status_read.sv) -ne 1 ] \
	   || grep -q 'if (acknowledge_synced && !status_ack) begin' $(TOP_LOCKSTEP)/case_late/rtl/tg_status_read.sv; then \
	    echo "FAIL  case top_lockstep: the status word load in rtl/tg_status_read.sv was not found"; exit 1; \
	fi
	$(call top_lockstep_sources,$(TOP_LOCKSTEP)/case_late,$(TOP_LOCKSTEP)/case_late/rtl)
	$(call top_lockstep_case,case_late_workload,$(TOP_LOCKSTEP)/case_late,workload,status_data is ,the late status word)
	$(call top_lockstep_case,case_late_revision,$(TOP_LOCKSTEP)/case_late,revision,status_data of a read of 0x28 ,the late status word)

	@sed -i "s/^\( *localparam logic \[7:0\] *METAL_REVISION = \)8'h00;/\18'h01;/" \
	    $(TOP_LOCKSTEP)/case_revision/rtl/tg_revision.sv
	@grep -q "METAL_REVISION = 8'h01;" $(TOP_LOCKSTEP)/case_revision/rtl/tg_revision.sv \
	    || { echo "FAIL  case top_lockstep: the metal revision in rtl/tg_revision.sv was not found"; exit 1; }
	$(call top_lockstep_sources,$(TOP_LOCKSTEP)/case_revision,$(TOP_LOCKSTEP)/case_revision/rtl)
	$(call top_lockstep_case,case_revision,$(TOP_LOCKSTEP)/case_revision,revision,status_data of a read of 0x28 ,revision word 0x01040001)

help: top-lockstep-help
.PHONY: top-lockstep-help
top-lockstep-help:
	@echo "make check-top-lockstep       the top against release 1.3's top in twelve bench runs and a run of status reads,"
	@echo "                              every port at every clock edge but the revision word at 0x28"
	@echo "make check-top-lockstep-case  the same on a top whose status word comes a clock late and on one with another"
	@echo "                              revision word, which must fail"
