# TILE LOCKSTEP AGAINST RELEASE 1.0.1
# Release 1.0.1's tile is taken from git at run time, with its module names
# renamed to old_tg_*, and runs beside the current tile on one stimulus.
# Every output port must agree in every clock, but bit 13 of the status
# word while it holds the group word (status_sel 8). There the current tile
# must show the sticky overflow bit, followed on release 1.0.1's tile, and
# release 1.0.1 zero.
LOCKSTEP         := $(BUILD)/lockstep
LOCKSTEP_RELEASE := 3261453
LOCKSTEP_CLOCKS  ?= 1000000
LOCKSTEP_SEEDS   ?= 1 2 3
LOCKSTEP_OLD     := $(addprefix $(LOCKSTEP)/release/,$(notdir $(TILE_RTL)))

# Both tiles share the simulator's model of the kit's clock gate cell.
LOCKSTEP_BENCH   := tb/tg_gate_cell.sv tests/lockstep/lockstep_overflow_mirror.sv tests/lockstep/tile_lockstep_tb.sv

$(LOCKSTEP)/release/files.f: FORCE
	@command -v git > /dev/null || { echo "FAIL  tile_lockstep: git is not installed"; exit 1; }
	@git rev-parse --git-dir > /dev/null \
	    || { echo "FAIL  tile_lockstep: $(CURDIR) is not a git checkout that git can read"; exit 1; }
	@git cat-file -e '$(LOCKSTEP_RELEASE)^{commit}' 2> /dev/null \
	    || { echo "FAIL  tile_lockstep: commit $(LOCKSTEP_RELEASE) of release 1.0.1 is not in this repository"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $(TILE_RTL); do \
	    git show '$(LOCKSTEP_RELEASE):'$$file > $(@D)/$$(basename $$file) 2> /dev/null \
	        || { echo "FAIL  tile_lockstep: $$file is missing at commit $(LOCKSTEP_RELEASE)"; exit 1; }; \
	done
	@modules=$$(sed -n 's/^ *module \(tg_[a-z0-9_]*\).*/\1/p' $(LOCKSTEP_OLD) | paste -sd '|'); \
	sed -E -i "s/\b($$modules)\b/old_\1/g" $(LOCKSTEP_OLD); \
	if grep -n -w -E 'tg_[a-z0-9_]+' $(LOCKSTEP_OLD); then \
	    echo "FAIL  tile_lockstep: a tg_ name above is left in release 1.0.1's files"; exit 1; \
	fi
	@printf '%s\n' $(LOCKSTEP_OLD) > $@

$(LOCKSTEP)/files.f: $(LOCKSTEP)/release/files.f
	@printf '%s\n' $(TILE_RTL) $(LOCKSTEP_BENCH) > $@

# $(call lockstep_run,NAME,FILE_LIST,CHANNELS,SEED) runs the bench into
# $(LOCKSTEP)/NAME.log and leaves the simulator's exit code in $$status.
lockstep_run = $(call simulate,$(2) $(LOCKSTEP)/release/files.f,tile_lockstep_tb,LOCKSTEP_CHANNELS=$(3)) \
               +seed=$(4) +clocks=$(LOCKSTEP_CLOCKS) > $(LOCKSTEP)/$(1).log 2>&1 && status=0 || status=$$?

# $(call lockstep_check,CHANNELS,SEED)
define lockstep_check
	@start=$$SECONDS; log=$(LOCKSTEP)/channels$(1)_seed$(2).log; \
	$(call lockstep_run,channels$(1)_seed$(2),$(LOCKSTEP)/files.f,$(1),$(2)); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "LOCKSTEP PASS" ]; then \
	    echo "PASS  tile_lockstep CHANNELS=$(1) seed $(2), $(LOCKSTEP_CLOCKS) clocks  ($$((SECONDS - start)) s)"; \
	else \
	    grep -m 12 'LOCKSTEP\|^ERROR\|^FATAL' $$log || tail -n 20 $$log; \
	    echo "FAIL  tile_lockstep CHANNELS=$(1) seed $(2): exit $$status, log in $$log"; \
	    exit 1; \
	fi

endef

.PHONY: check-tile-lockstep check-tile-lockstep-case
check-tile-lockstep: $(LOCKSTEP)/files.f
	$(foreach seed,$(LOCKSTEP_SEEDS),$(call lockstep_check,8,$(seed)))
	$(call lockstep_check,4,4)
	$(call lockstep_check,5,5)
	$(call lockstep_check,7,7)

# CASES
# Each case is a copy of the current tile with one fault, on which the
# lockstep must fail with a mismatch:
#  - early: the even channels' counter events go straight to the counters,
#    one clock ahead of release 1.0.1
#  - clear_wins: a sticky clear at the edge of an added overflow clears
#    bit 13, where the bit must stay set
LOCKSTEP_CASE := $(LOCKSTEP)/case
lockstep_comma := ,

# $(call lockstep_case,NAME,FILE,SED,MARK,FAULT) edits FILE of a copy of
# the tile, requires MARK in the copy and not in rtl/FILE, and runs it.
define lockstep_case
	@rm -rf $(LOCKSTEP_CASE)_$(1)
	@mkdir -p $(LOCKSTEP_CASE)_$(1)
	@cp $(TILE_RTL) $(LOCKSTEP_CASE)_$(1)/
	@sed -i '$(3)' $(LOCKSTEP_CASE)_$(1)/$(2)
	@if ! grep -q '$(4)' $(LOCKSTEP_CASE)_$(1)/$(2) || grep -q '$(4)' rtl/$(2); then \
	    echo "FAIL  case tile_lockstep $(1): the line to change in rtl/$(2) was not found"; exit 1; \
	fi
	@printf '%s\n' $(addprefix $(LOCKSTEP_CASE)_$(1)/,$(notdir $(TILE_RTL))) $(LOCKSTEP_BENCH) > $(LOCKSTEP_CASE)_$(1)/files.f
	@start=$$SECONDS; log=$(LOCKSTEP)/case_$(1).log; \
	$(call lockstep_run,case_$(1),$(LOCKSTEP_CASE)_$(1)/files.f,8,1); \
	if [ $$status -ne 0 ] && grep -q 'LOCKSTEP MISMATCH' $$log && ! grep -q 'LOCKSTEP STIMULUS\|LOCKSTEP COVERAGE' $$log; then \
	    grep -m 1 'LOCKSTEP MISMATCH' $$log; \
	    echo "PASS  case tile_lockstep $(1): the lockstep failed on $(5)  ($$((SECONDS - start)) s)"; \
	elif [ $$status -eq 0 ]; then \
	    echo "FAIL  case tile_lockstep $(1): the lockstep passed on $(5), log in $$log"; exit 1; \
	else \
	    tail -n 20 $$log; \
	    echo "FAIL  case tile_lockstep $(1): the run stopped without a mismatch (exit $$status), log in $$log"; exit 1; \
	fi

endef

check-tile-lockstep-case: $(LOCKSTEP)/release/files.f
	$(call lockstep_case,early,tg_tile.sv,/begin : g_delay/$(lockstep_comma)/begin : g_direct/ s/^\( *assign [a-z]*_count_in = [a-z]*\)_delayed;/\1_events;  \/\/ case early/,// case early,the early counter events)
	$(call lockstep_case,clear_wins,tg_tile.sv,s/^\( *overflow_sticky <= \)(|overflow_added) || (overflow_sticky && !clear_sticky);/\1((|overflow_added) || overflow_sticky) \&\& !clear_sticky;  \/\/ case clear_wins/,// case clear_wins,a sticky clear that wins over an added overflow)

help: lockstep-help
.PHONY: lockstep-help
lockstep-help:
	@echo "make check-tile-lockstep       the tile against release 1.0.1's tile, every port in every clock"
	@echo "make check-tile-lockstep-case  the same on a tile whose even channels count a clock early and on one whose"
	@echo "                               sticky clear wins over an added overflow, each of which must fail"
