# TOP LOCKSTEP AGAINST RELEASE 1.4.1
# Release 1.4.1's top is taken from git at run time, with its modules and its
# package renamed to old_tg_*. tests/lockstep/top_lockstep.sv takes tg_top's
# place in a bench and runs it beside the current top, which is renamed
# lockstep_current_tg_top. Every output port must agree at every edge of
# both clocks, and every tile's status word between the tclk edges, with
# four exceptions, each judged by its own rule:
#  - after a read of the revision address 0x28, status_data holds
#    0x0105_0000 in the current top and 0x0104_0001 in release 1.4.1
#  - link_ready is release 1.4.1's link_ready with both reset pins high
#  - status_ack is release 1.4.1's status_ack with lclk_rst_n high
#  - a status read in progress while the tclk side is in reset is judged by
#    the handshake rules, not by release 1.4.1, until both tops rest and have
#    loaded status_data from one later read, or an lclk reset has cleared it
# The current top's FIFO read sides and period prefetch enter and leave
# reset a tclk clock after the rest of tclk. Release 1.4.1's copy is changed
# the same way before the run (its tg_group_slice.sv below), so that its
# sticky bits, group states and FIFO heads after either reset can be
# compared exactly. The design's bench drives the twelve runs below, and
# a short bench of status reads drives one more. The runs are targets of
# their own, so make -j4 runs four at once.
TOP_LOCKSTEP         := $(BUILD)/lockstep_top
TOP_LOCKSTEP_RELEASE := 2fe0f8f55b290759892450915fc9f487b9f60c77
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

$(TOP_LOCKSTEP)/reference/files.f: FORCE
	@command -v git > /dev/null || { echo "FAIL  top_lockstep: git is not installed"; exit 1; }
	@git rev-parse --git-dir > /dev/null \
	    || { echo "FAIL  top_lockstep: $(CURDIR) is not a git checkout that git can read"; exit 1; }
	@git cat-file -e '$(TOP_LOCKSTEP_RELEASE)^{commit}' 2> /dev/null \
	    || { echo "FAIL  top_lockstep: commit $(TOP_LOCKSTEP_RELEASE) of release 1.4.1 is not in this repository"; exit 1; }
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
	    echo "FAIL  top_lockstep: a tg_ name above is left in release 1.4.1's files"; exit 1; \
	fi
	@grep -q '^module old_tg_top\b' $$(cat $(@D)/files.new) \
	    || { echo "FAIL  top_lockstep: release 1.4.1's files hold no module tg_top"; exit 1; }

# read sides a clock late, as in the current top
	@slice=$(@D)/tg_group_slice.sv; \
	if [ "$$(grep -c -w tclk_any_reset_n $$slice)" != 3 ] || [ "$$(grep -c '^  // LINK FIFO$$' $$slice)" != 1 ] \
	   || [ "$$(grep -c '^    \.read_reset_n (tclk_any_reset_n),$$' $$slice)" != 1 ] \
	   || [ "$$(grep -c '^    \.reset_n     (tclk_any_reset_n),$$' $$slice)" != 1 ]; then \
	    echo "FAIL  top_lockstep: release 1.4.1's read-side reset is not where the lockstep delays it"; exit 1; \
	fi; \
	sed -i -e 's/^\(    \.read_reset_n (\)tclk_any_reset_n),$$/\1read_reset_n),/' \
	       -e 's/^\(    \.reset_n     (\)tclk_any_reset_n),$$/\1read_reset_n),/' \
	       -e '/^  \/\/ LINK FIFO$$/i\  logic read_reset_q_n;\n  logic read_reset_n;\n\n  always_ff @(posedge tclk) begin\n    read_reset_q_n <= tclk_any_reset_n;\n  end\n\n  assign read_reset_n = test_mode ? tclk_any_reset_n : read_reset_q_n;\n' $$slice; \
	if [ "$$(grep -c -w read_reset_n $$slice)" != 4 ] || [ "$$(grep -c -w read_reset_q_n $$slice)" != 3 ]; then \
	    echo "FAIL  top_lockstep: the read-side reset of release 1.4.1 was not delayed"; exit 1; \
	fi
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

$(TOP_LOCKSTEP)/current/files.f: $(TOP_LOCKSTEP)/reference/files.f
	$(call top_lockstep_sources,$(@D),rtl)

# $(call top_lockstep_run,LOG,FOLDER,BENCH) runs FOLDER's current top in the
# design's bench (BENCH is a test name) or in the revision bench (BENCH is
# revision), writes $(TOP_LOCKSTEP)/LOG.log and leaves the simulator's exit
# code in $$status.
top_lockstep_run = $(if $(filter revision,$(3)), \
                     $(call simulate,$(TOP_LOCKSTEP)/reference/files.f $(2)/files.f $(2)/revision.f,top_lockstep_revision_tb,FUNCTIONAL), \
                     $(call simulate,$(TOP_LOCKSTEP)/reference/files.f $(2)/files.f $(2)/bench.f,tg_tb,FUNCTIONAL) \
                       +test=$(3) +period_ns=6.666) \
                   > $(TOP_LOCKSTEP)/$(1).log 2>&1 && status=0 || status=$$?

# Counts that the lockstep prints last, read from the log in $$log.
top_lockstep_counts = compares=$$(sed -n 's/^lockstep: \([0-9]*\) comparisons at tclk edges, \([0-9]*\) at lclk edges, 0 mismatches$$/\1 \2/p' $$log); \
                      read -r tclk_compares lclk_compares <<< "$$compares"; \
                      revision_reads=$$(sed -n 's/^lockstep: \([0-9]*\) reads of 0x28 returned$$/\1/p' $$log); \
                      held=$$(sed -n 's/^lockstep: \([0-9]*\) tclk and \([0-9]*\) lclk edges with link_ready held low by a reset pin$$/\1 \2/p' $$log); \
                      read -r held_tclk held_lclk <<< "$$held"; \
                      ack_held=$$(sed -n 's/^lockstep: \([0-9]*\) tclk and \([0-9]*\) lclk edges with status_ack held low by lclk_rst_n$$/\1 \2/p' $$log); \
                      read -r ack_held_tclk ack_held_lclk <<< "$$ack_held"; \
                      across=$$(sed -n 's/^lockstep: \([0-9]*\) status reads across a tclk reset over \([0-9]*\) tclk and \([0-9]*\) lclk edges, \([0-9]*\) edges with the status port apart, \([0-9]*\) clocks with a tile word apart$$/\1 \4 \5/p' $$log); \
                      read -r windows port_apart tile_apart <<< "$$across"

top_lockstep_passed = [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "LOCKSTEP PASS" ] && ! grep -q '^LOCKSTEP [A-Z]* at' $$log \
                      && [ "$${tclk_compares:-0}" -gt 0 ] && [ "$${lclk_compares:-0}" -gt 0 ] && [ -n "$$revision_reads" ] \
                      && [ -n "$$held_lclk" ] && [ -n "$$ack_held_lclk" ] && [ -n "$$tile_apart" ]

top_lockstep_summary = $$revision_reads reads of 0x28, link_ready held low at $$held_lclk lclk and $$held_tclk tclk edges, \
                       status_ack at $$ack_held_lclk and $$ack_held_tclk, $$windows status reads across a tclk reset \
                       with the status port apart at $$port_apart edges and a tile word at $$tile_apart clocks

# A bench run passes on the bench's own pass, no mismatch and at least one
# comparison at the edges of each clock.
.PHONY: $(TOP_LOCKSTEP_RUNS) top-lockstep-revision
$(TOP_LOCKSTEP_RUNS): top-lockstep-%: $(TOP_LOCKSTEP)/current/files.f
	@start=$$SECONDS; log=$(TOP_LOCKSTEP)/$*.log; \
	$(call top_lockstep_run,$*,$(TOP_LOCKSTEP)/current,$*); \
	$(top_lockstep_counts); \
	if $(top_lockstep_passed) && grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS  top_lockstep $*: $$tclk_compares tclk and $$lclk_compares lclk edges compared," \
	         "$(top_lockstep_summary)  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 12 'LOCKSTEP\|^lockstep:\|BENCH\|^MISMATCH\|^ERROR\|^FATAL' $$log || tail -n 20 $$log; \
	    echo "FAIL  top_lockstep $*: exit $$status, log in $$log"; \
	    exit 1; \
	fi

# The revision bench must return as many reads of 0x28 as the lockstep
# counts, so that a read the lockstep fails to follow cannot pass unseen,
# and it must hold reads across a tclk reset.
top-lockstep-revision: $(TOP_LOCKSTEP)/current/files.f
	@start=$$SECONDS; log=$(TOP_LOCKSTEP)/revision.log; \
	$(call top_lockstep_run,revision,$(TOP_LOCKSTEP)/current,revision); \
	$(top_lockstep_counts); \
	issued=$$(sed -n 's/^revision bench: \([0-9]*\) reads of 0x28 returned$$/\1/p' $$log); \
	if $(top_lockstep_passed) && [ "$${issued:-0}" -gt 0 ] && [ "$$issued" = "$$revision_reads" ] \
	   && [ "$${windows:-0}" -gt 0 ]; then \
	    echo "PASS  top_lockstep revision: $$tclk_compares tclk and $$lclk_compares lclk edges compared," \
	         "$(top_lockstep_summary)  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 12 'LOCKSTEP\|^lockstep:\|revision bench\|^ERROR\|^FATAL' $$log || tail -n 20 $$log; \
	    echo "FAIL  top_lockstep revision: exit $$status, $${issued:-no} reads of 0x28 returned" \
	         "and $${revision_reads:-none} counted, $${windows:-no} reads across a tclk reset, log in $$log"; \
	    exit 1; \
	fi

# Each exception must be taken at least once in the design's bench, or it
# goes unchecked there. The revision bench alone cuts reads at their return
# with an lclk reset, so status_ack held low by the pin counts over all runs.
.PHONY: check-top-lockstep check-top-lockstep-case
check-top-lockstep: $(TOP_LOCKSTEP_RUNS) top-lockstep-revision
	@total_reads=0; total_held=0; total_windows=0; total_ack_held=0; \
	for test in $(TOP_LOCKSTEP_TESTS) revision; do \
	    log=$(TOP_LOCKSTEP)/$$test.log; \
	    $(top_lockstep_counts); \
	    total_ack_held=$$((total_ack_held + $${ack_held_lclk:-0})); \
	    [ $$test = revision ] && continue; \
	    total_reads=$$((total_reads + $${revision_reads:-0})); \
	    total_held=$$((total_held + $${held_lclk:-0})); \
	    total_windows=$$((total_windows + $${windows:-0})); \
	done; \
	summary="$$total_reads reads of 0x28, $$total_held lclk edges with link_ready held low by a reset pin"; \
	summary="$$summary and $$total_windows status reads across a tclk reset in the $(words $(TOP_LOCKSTEP_TESTS)) bench runs,"; \
	summary="$$summary $$total_ack_held lclk edges with status_ack held low by lclk_rst_n in all runs"; \
	if [ $$total_reads -eq 0 ] || [ $$total_held -eq 0 ] || [ $$total_windows -eq 0 ] || [ $$total_ack_held -eq 0 ]; then \
	    echo "FAIL  top_lockstep: $$summary, where each must be one or more"; \
	    exit 1; \
	fi; \
	echo "PASS  top_lockstep: $$summary"

# CASES
# Each case is a copy of the current RTL with one fault, which the lockstep
# must find:
#  - late: the status word is loaded one lclk clock after status_ack rises
#    rather than with it, in the workload run and in the revision bench
#  - revision: the revision word stays release 1.4.1's 0x0104_0001, in the
#    revision bench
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
#  - ready_ungated: link_ready comes straight from the FIFOs, as in release
#    1.4.1, in the tclk_reset run and in the revision bench
#  - ack_ungated: status_ack comes straight from its register, as in
#    release 1.4.1, in the revision bench
#  - status_read: release 1.4.1's status read, which resets its whole tclk
#    half with a tclk reset alone, in the tclk_reset run and in the revision
#    bench
#  - read_reset: the FIFO read sides and the period prefetch reset with the
#    rest of tclk, as in release 1.4.1, in the lclk_reset run
TOP_LOCKSTEP_CASES := $(addprefix $(TOP_LOCKSTEP)/case_,late revision overflow_late overflow_counter overflow_unread \
                        reset_early reset_kept ready_ungated ack_ungated status_read read_reset)
top_lockstep_comma := ,

# $(call top_lockstep_case,LOG,FOLDER,BENCH,PATTERN,FAULT) runs a case and
# requires a mismatch or handshake line that matches PATTERN.
define top_lockstep_case
	@start=$$SECONDS; log=$(TOP_LOCKSTEP)/$(1).log; \
	$(call top_lockstep_run,$(1),$(2),$(3)); \
	if [ $$status -ne 0 ] && grep -q '^LOCKSTEP [A-Z]* at .*: $(4)' $$log; then \
	    grep -m 1 '^LOCKSTEP [A-Z]* at .*: $(4)' $$log; \
	    echo "PASS  case top_lockstep $(1): the lockstep failed on $(5)  ($$((SECONDS - start)) s)"; \
	elif [ $$status -eq 0 ]; then \
	    echo "FAIL  case top_lockstep $(1): the lockstep passed on $(5), log in $$log"; exit 1; \
	else \
	    tail -n 20 $$log; \
	    echo "FAIL  case top_lockstep $(1): the run stopped without the line '$(4)' (exit $$status), log in $$log"; \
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

check-top-lockstep-case: $(TOP_LOCKSTEP)/reference/files.f
	@rm -rf $(TOP_LOCKSTEP_CASES)
	@for folder in $(TOP_LOCKSTEP_CASES); do mkdir -p $$folder/rtl && cp rtl/*.sv $$folder/rtl/; done

	$(call top_lockstep_patch,late,tg_status_read.sv,s/^\( *\)if (acknowledge_synced && !status_ack) begin$$/\1if (status_ack) begin  \/\/ case late/,// case late)
	$(call top_lockstep_case,case_late_workload,$(TOP_LOCKSTEP)/case_late,workload,status_data ,the late status word)
	$(call top_lockstep_case,case_late_revision,$(TOP_LOCKSTEP)/case_late,revision,status_data of a read of 0x28 ,the late status word)

	$(call top_lockstep_patch,revision,tg_revision.sv,s/^\( *localparam logic \[15:0\] *BASE_REVISION *= \)16'"'"'h0105;.*/\116'"'"'h0104;  \/\/ case revision base/,// case revision base)
	$(call top_lockstep_patch,revision,tg_revision.sv,s/^\( *localparam logic \[7:0\] *METAL_REVISION = \)8'"'"'h00;.*/\18'"'"'h01;  \/\/ case revision metal/,// case revision metal)
	$(call top_lockstep_case,case_revision,$(TOP_LOCKSTEP)/case_revision,revision,status_data of a read of 0x28 ,revision word 0x01040001)

	$(call top_lockstep_patch,overflow_late,tg_channel_counters.sv,s/^\( *\)assign overflow_added = |overflow_pending;/\1always_ff @(posedge clock) overflow_added <= |overflow_pending;  \/\/ case overflow_late/,// case overflow_late)
	$(call top_lockstep_case,case_overflow_late,$(TOP_LOCKSTEP)/case_overflow_late,overflow,status_word of tile [0-3] ,bit 13 a clock late)

	$(call top_lockstep_patch,overflow_counter,tg_status_select.sv,s/^\( *\)selected = channel_words\[32\*c +: 32\];/\1selected = channel_words[32*c +: 32] | (group_word \& 32'"'"'h2000);  \/\/ case overflow_counter/,// case overflow_counter)
	$(call top_lockstep_case,case_overflow_counter,$(TOP_LOCKSTEP)/case_overflow_counter,overflow,status_word of tile [0-3] ,bit 13 on the counter words)

	$(call top_lockstep_patch,overflow_unread,tg_status_read.sv,s/^\( *\)snapshot\[13\] = status_word\[status_group\]\[13\];.*/\1snapshot[13] = 1'"'"'b0;  \/\/ case overflow_unread/,// case overflow_unread)
	$(call top_lockstep_case,case_overflow_unread,$(TOP_LOCKSTEP)/case_overflow_unread,overflow,status_data is [0-9a-f]* in release 1.4.1 ,bit 13 missing from status_data)

	$(call top_lockstep_patch,reset_early,tg_top.sv,/u_status [(]$$/$(top_lockstep_comma)/^  [)];/ s/^\( *\.lclk_reset_n *\)(lclk_reset_n)$(top_lockstep_comma)/\1(lclk_rst_n)$(top_lockstep_comma)  \/\/ case reset_early/,// case reset_early)
	$(call top_lockstep_case,case_reset_early,$(TOP_LOCKSTEP)/case_reset_early,revision,status_data of a read of 0x28 ,status_data cleared as the lclk reset pin falls)

	$(call top_lockstep_patch,reset_kept,tg_status_read.sv,s/^\( *\)status_data <= '"'"'0;/\1status_data <= $$isunknown(status_data) ? '"'"'0 : status_data;  \/\/ case reset_kept/,// case reset_kept)
	$(call top_lockstep_case,case_reset_kept,$(TOP_LOCKSTEP)/case_reset_kept,revision,status_data is .* where the lclk reset has cleared it,status_data kept through an lclk reset)

	$(call top_lockstep_patch,ready_ungated,tg_top.sv,s/^\( *assign link_ready = fifo_ready\) & {4{tclk_rst_n && lclk_rst_n}};/\1;  \/\/ case ready_ungated/,// case ready_ungated)
	$(call top_lockstep_case,case_ready_ungated_tclk_reset,$(TOP_LOCKSTEP)/case_ready_ungated,tclk_reset,link_ready is [01]* in release 1.4.1 and [01]* now$(top_lockstep_comma) where ,link_ready without the reset pins)
	$(call top_lockstep_case,case_ready_ungated_revision,$(TOP_LOCKSTEP)/case_ready_ungated,revision,link_ready is [01]* in release 1.4.1 and [01]* now$(top_lockstep_comma) where ,link_ready without the reset pins)

	$(call top_lockstep_patch,ack_ungated,tg_top.sv,s/^\( *assign status_ack = status_ack_registered\) && lclk_rst_n;/\1;  \/\/ case ack_ungated/,// case ack_ungated)
	$(call top_lockstep_case,case_ack_ungated,$(TOP_LOCKSTEP)/case_ack_ungated,revision,status_ack is 1 .*lclk_rst_n,status_ack without the lclk reset pin)

	@git show '$(TOP_LOCKSTEP_RELEASE):rtl/tg_status_read.sv' > $(TOP_LOCKSTEP)/case_status_read/rtl/tg_status_read.sv
	@! cmp -s rtl/tg_status_read.sv $(TOP_LOCKSTEP)/case_status_read/rtl/tg_status_read.sv \
	    || { echo "FAIL  case top_lockstep status_read: release 1.4.1's tg_status_read.sv is the current one"; exit 1; }
	$(call top_lockstep_patch,status_read,tg_top.sv,/u_status [(]$$/$(top_lockstep_comma)/^  [)];/ s/^\( *\)\.tclk_link_reset_n (tclk_link_reset_n)$(top_lockstep_comma)$$/\1\/\/ case status_read: no such port in release 1.4.1/,// case status_read)
	$(call top_lockstep_case,case_status_read_tclk_reset,$(TOP_LOCKSTEP)/case_status_read,tclk_reset,status_ack \(rises twice\|falls while\|rises with status_req low\),release 1.4.1's status read)
	$(call top_lockstep_case,case_status_read_revision,$(TOP_LOCKSTEP)/case_status_read,revision,status_ack \(rises twice\|falls while\|rises with status_req low\),release 1.4.1's status read)

	$(call top_lockstep_patch,read_reset,tg_group_slice.sv,s/^\( *assign read_reset_n = \)test_mode ? tclk_any_reset_n : read_reset_q_n;/\1tclk_any_reset_n;  \/\/ case read_reset/,// case read_reset)
	$(call top_lockstep_case,case_read_reset,$(TOP_LOCKSTEP)/case_read_reset,lclk_reset,status_\(alert\|busy\|data\|word\),the read sides reset with the rest of tclk)

help: top-lockstep-help
.PHONY: top-lockstep-help
top-lockstep-help:
	@echo "make check-top-lockstep       the top against release 1.4.1's top in twelve bench runs and a run of status reads,"
	@echo "                              every port at every clock edge, with the revision word, link_ready and status_ack in"
	@echo "                              a reset, and a status read across a tclk reset judged by their own rules"
	@echo "make check-top-lockstep-case  the same on eleven tops with a fault at the status port, link_ready, a tile's status word"
	@echo "                              or the read sides' reset, each of which must fail"
