# TOP LOCKSTEP AGAINST RELEASE 1.4
# Release 1.4's top is taken from git at run time, with its modules and its
# package renamed to old_tg_*. tests/lockstep/top_lockstep.sv takes tg_top's
# place in a bench and runs it beside the current top, which is renamed
# lockstep_current_tg_top. Every output port must agree at every edge of
# both clocks, and every tile's status word between the tclk edges, with two
# exceptions. After a read of the revision address 0x28, status_data must
# hold 0x0104_0001 in the current top and 0x0104_0000 in release 1.4. Bit 13
# of a group word (0x20 to 0x23) must be the sticky overflow bit, followed
# on release 1.4's tiles, in the current top and zero in release 1.4. The
# design's bench drives the twelve runs below, and a short bench of status
# reads drives one more. The runs are targets of their own, so make -j4 runs
# four at once.
TOP_LOCKSTEP         := $(BUILD)/lockstep_top
TOP_LOCKSTEP_RELEASE := 0c253fafb4ffa9017b7d2c14b986af1ccd583513
TOP_LOCKSTEP_TESTS   := workload coprime memtest lclk_reset tclk_reset overflow config_then_run underrun \
                        rounding status idle_wake sync_rules
TOP_LOCKSTEP_RUNS    := $(addprefix top-lockstep-,$(TOP_LOCKSTEP_TESTS))

# The RTL files, in the order that design.json lists them.
design_files = python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'

# Models of the kit's cells that both releases instantiate.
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
	    || { echo "FAIL  top_lockstep: commit $(TOP_LOCKSTEP_RELEASE) of release 1.4 is not in this repository"; exit 1; }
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
	    echo "FAIL  top_lockstep: a tg_ name above is left in release 1.4's files"; exit 1; \
	fi
	@grep -q '^module old_tg_top\b' $$(cat $(@D)/files.new) \
	    || { echo "FAIL  top_lockstep: release 1.4's files hold no module tg_top"; exit 1; }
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
	   echo tests/lockstep/lockstep_overflow_mirror.sv; \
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
                      revision_reads=$$(sed -n 's/^lockstep: \([0-9]*\) reads of 0x28 returned$$/\1/p' $$log); \
                      overflow_reads=$$(sed -n 's/^lockstep: \([0-9]*\) reads of 0x20 to 0x23 returned bit 13 set$$/\1/p' $$log); \
                      overflow_clocks=$$(sed -n 's/^lockstep: \([0-9]*\) tile clocks with bit 13 set in a group word$$/\1/p' $$log)

top_lockstep_passed = [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "LOCKSTEP PASS" ] && ! grep -q '^LOCKSTEP [A-Z]* at' $$log \
                      && [ "$${tclk_compares:-0}" -gt 0 ] && [ "$${lclk_compares:-0}" -gt 0 ] && [ -n "$$revision_reads" ] \
                      && [ -n "$$overflow_reads" ] && [ -n "$$overflow_clocks" ]

# A bench run passes on the bench's own pass, no mismatch and at least one
# comparison at the edges of each clock.
.PHONY: $(TOP_LOCKSTEP_RUNS) top-lockstep-revision
$(TOP_LOCKSTEP_RUNS): top-lockstep-%: $(TOP_LOCKSTEP)/current/files.f
	@start=$$SECONDS; log=$(TOP_LOCKSTEP)/$*.log; \
	$(call top_lockstep_run,$*,$(TOP_LOCKSTEP)/current,$*); \
	$(top_lockstep_counts); \
	if $(top_lockstep_passed) && grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS  top_lockstep $*: $$tclk_compares tclk and $$lclk_compares lclk edges compared," \
	         "$$revision_reads reads of 0x28, $$overflow_reads group words with bit 13 set," \
	         "$$overflow_clocks clocks of bit 13 at the tiles  ($$((SECONDS - start)) s)"; \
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

# Each exception must be taken at least once in the design's bench, or it
# goes unchecked there.
.PHONY: check-top-lockstep check-top-lockstep-case
check-top-lockstep: $(TOP_LOCKSTEP_RUNS) top-lockstep-revision
	@reads=0; overflows=0; \
	for test in $(TOP_LOCKSTEP_TESTS); do \
	    count=$$(sed -n 's/^lockstep: \([0-9]*\) reads of 0x28 returned$$/\1/p' $(TOP_LOCKSTEP)/$$test.log); \
	    reads=$$((reads + $${count:-0})); \
	    count=$$(sed -n 's/^lockstep: \([0-9]*\) reads of 0x20 to 0x23 returned bit 13 set$$/\1/p' $(TOP_LOCKSTEP)/$$test.log); \
	    overflows=$$((overflows + $${count:-0})); \
	done; \
	if [ $$reads -eq 0 ] || [ $$overflows -eq 0 ]; then \
	    echo "FAIL  top_lockstep: $$reads reads of 0x28 and $$overflows group words with bit 13 set returned" \
	         "in the $(words $(TOP_LOCKSTEP_TESTS)) bench runs, where each must be one or more"; \
	    exit 1; \
	fi; \
	echo "PASS  top_lockstep: $$reads reads of 0x28 and $$overflows group words with bit 13 set returned" \
	     "in the $(words $(TOP_LOCKSTEP_TESTS)) bench runs"

# CASES
# Each case is a copy of the current RTL with one fault, which the lockstep
# must find:
#  - late: the status word is loaded one lclk clock after status_ack rises
#    rather than with it, in the workload run and in the revision bench
#  - revision: the revision word keeps metal revision 0
#  - overflow_late: bit 13 sets one clock after the counter adds the
#    overflow, in the overflow run
#  - overflow_counter: the tile puts bit 13 onto its counter words too, in
#    the overflow run
#  - overflow_unread: the tile's bit 13 never reaches status_data, in the
#    overflow run
#  - reset_early: status_data is cleared as the lclk reset pin falls rather
#    than two lclk clocks later, in the revision bench
#  - reset_kept: an lclk reset leaves status_data as it was, once a read
#    has loaded it, in the revision bench
TOP_LOCKSTEP_CASES := $(addprefix $(TOP_LOCKSTEP)/case_,late revision overflow_late overflow_counter overflow_unread \
                        reset_early reset_kept)
top_lockstep_comma := ,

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
	    echo "FAIL  case top_lockstep $(1): the run stopped without the mismatch '$(4)' (exit $$status), log in $$log"; \
	    exit 1; \
	fi

endef

# $(call top_lockstep_patch,CASE,FILE,SED,PATTERN) edits one file of a
# case's copy and requires PATTERN in the copy and not in rtl/FILE.
define top_lockstep_patch
	@sed -i '$(3)' $(TOP_LOCKSTEP)/case_$(1)/rtl/$(2)
	@if ! grep -q '$(4)' $(TOP_LOCKSTEP)/case_$(1)/rtl/$(2) || grep -q '$(4)' rtl/$(2); then \
	    echo "FAIL  case top_lockstep $(1): the line to change in rtl/$(2) was not found"; exit 1; \
	fi
	$(call top_lockstep_sources,$(TOP_LOCKSTEP)/case_$(1),$(TOP_LOCKSTEP)/case_$(1)/rtl)
endef

check-top-lockstep-case: $(TOP_LOCKSTEP)/release/files.f
	@rm -rf $(TOP_LOCKSTEP_CASES)
	@for folder in $(TOP_LOCKSTEP_CASES); do mkdir -p $$folder/rtl && cp rtl/*.sv $$folder/rtl/; done

	$(call top_lockstep_patch,late,tg_status_read.sv,s/^\( *\)if (acknowledge_synced && !status_ack) begin$$/\1if (status_ack) begin  \/\/ case late/,// case late)
	$(call top_lockstep_case,case_late_workload,$(TOP_LOCKSTEP)/case_late,workload,status_data ,the late status word)
	$(call top_lockstep_case,case_late_revision,$(TOP_LOCKSTEP)/case_late,revision,status_data of a read of 0x28 ,the late status word)

	$(call top_lockstep_patch,revision,tg_revision.sv,s/^\( *localparam logic \[7:0\] *METAL_REVISION = \)8'"'"'h01;.*/\18'"'"'h00;  \/\/ case revision/,// case revision)
	$(call top_lockstep_case,case_revision,$(TOP_LOCKSTEP)/case_revision,revision,status_data of a read of 0x28 ,revision word 0x01040000)

	$(call top_lockstep_patch,overflow_late,tg_channel_counters.sv,s/^\( *\)assign overflow_added = |overflow_pending;/\1always_ff @(posedge clock) overflow_added <= |overflow_pending;  \/\/ case overflow_late/,// case overflow_late)
	$(call top_lockstep_case,case_overflow_late,$(TOP_LOCKSTEP)/case_overflow_late,overflow,status_word of tile [0-3] .*(group word),bit 13 a clock late)

	$(call top_lockstep_patch,overflow_counter,tg_status_select.sv,s/^\( *\)selected = channel_words\[32\*c +: 32\];/\1selected = channel_words[32*c +: 32] | (group_word \& 32'"'"'h2000);  \/\/ case overflow_counter/,// case overflow_counter)
	$(call top_lockstep_case,case_overflow_counter,$(TOP_LOCKSTEP)/case_overflow_counter,overflow,status_word of tile [0-3] .*(counter word),bit 13 on the counter words)

	$(call top_lockstep_patch,overflow_unread,tg_status_read.sv,s/^\( *\)snapshot\[13\] = status_word\[status_group\]\[13\];.*/\1snapshot[13] = 1'"'"'b0;  \/\/ case overflow_unread/,// case overflow_unread)
	$(call top_lockstep_case,case_overflow_unread,$(TOP_LOCKSTEP)/case_overflow_unread,overflow,status_data of a read of 0x2[0-3] ,bit 13 missing from status_data)

	$(call top_lockstep_patch,reset_early,tg_top.sv,/u_status [(]$$/$(top_lockstep_comma)/^  [)];/ s/^\( *\.lclk_reset_n *\)(lclk_reset_n)$(top_lockstep_comma)/\1(lclk_rst_n)$(top_lockstep_comma)  \/\/ case reset_early/,// case reset_early)
	$(call top_lockstep_case,case_reset_early,$(TOP_LOCKSTEP)/case_reset_early,revision,status_data of a read of 0x28 ,status_data cleared as the lclk reset pin falls)

	$(call top_lockstep_patch,reset_kept,tg_status_read.sv,s/^\( *\)status_data <= '"'"'0;/\1status_data <= $$isunknown(status_data) ? '"'"'0 : status_data;  \/\/ case reset_kept/,// case reset_kept)
	$(call top_lockstep_case,case_reset_kept,$(TOP_LOCKSTEP)/case_reset_kept,revision,status_data is .* where the lclk reset has cleared it,status_data kept through an lclk reset)

help: top-lockstep-help
.PHONY: top-lockstep-help
top-lockstep-help:
	@echo "make check-top-lockstep       the top against release 1.4's top in twelve bench runs and a run of status reads,"
	@echo "                              every port at every clock edge but the revision word and bit 13 of the group words"
	@echo "make check-top-lockstep-case  the same on seven tops with a fault at status_data or a tile's status word,"
	@echo "                              each of which must fail"
