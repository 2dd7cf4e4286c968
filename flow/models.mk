# TIMING MODELS AGAINST THE LAYOUT
# The top's Liberty view of each corner is timed in a wrapper under the
# view's own SDC, and the routed levels are timed flat under the same SDC.
# Like the other own checks, it reads the final files and never builds
# them, so a missing file fails. run_check comes from flow/targets.mk.
MODELS          ?= $(BUILD)/models
MODELS_CORNERS  ?= slow fast
MODELS_VIEW_DIR ?= $(TOP)/views
MODELS_SDC      := $(TOP)/views/tg_top_views.sdc

MODELS_ENV = MODEL_DIR=$(MODELS) MODEL_CORNER=$$corner MODEL_SDC=$(MODELS_SDC) \
             MODEL_LIB=$(MODELS_VIEW_DIR)/tg_top_$$corner.lib
MODELS_FLAT_ENV = FLAT_DIR=$(MODELS) FLAT_CORNER=$$corner \
                  FLAT_TOP_NETLIST=$(TOP_FINAL)/tg_top.v FLAT_TOP_SPEF=$(TOP_FINAL)/tg_top_$$corner.spef \
                  FLAT_TILE_NETLIST=$(TILE_FINAL)/tg_tile.v FLAT_TILE_SPEF=$(TILE_FINAL)/tg_tile_$$corner.spef

.PHONY: check-models check-models-case models-help
check-models:
	@mkdir -p $(MODELS)/logs
	@start=$$SECONDS; status=0; \
	for corner in $(MODELS_CORNERS); do \
	    $(call run_check,flow/check_models.tcl,$(MODELS_ENV) $(MODELS_FLAT_ENV) MODEL_SIDE=flat,$(MODELS)/logs/flat_$$corner.log,model figures); \
	    $(call run_check,flow/check_models.tcl,$(MODELS_ENV) MODEL_SIDE=model,$(MODELS)/logs/model_$$corner.log,timing models); \
	done; \
	echo "timing models: $$((SECONDS - start)) s, comparisons in $(MODELS)/compare_*.tsv"; \
	exit $$status

# BAD VIEW
# The slow view with the early clock-to-output arc of edge_valid[5] taken
# from the falling clock edge. The check must fail on edge_outputs and name
# that pin.
MODELS_CASE := $(MODELS)/case

check-models-case:
	@mkdir -p $(MODELS_CASE)
	sed '/pin("edge_valid\[5\]")/,/rising_edge/ s/rising_edge/falling_edge/' \
	    $(TOP)/views/tg_top_slow.lib > $(MODELS_CASE)/tg_top_slow.lib
	@changed=$$(diff $(TOP)/views/tg_top_slow.lib $(MODELS_CASE)/tg_top_slow.lib | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then \
	    echo "FAIL  case models: the edit changed $$changed lines, not one"; \
	    exit 1; \
	fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-models MODELS=$(MODELS_CASE) \
	        MODELS_CORNERS=slow MODELS_VIEW_DIR=$(MODELS_CASE) > $(MODELS_CASE)/check.log 2>&1; then \
	    cat $(MODELS_CASE)/check.log; \
	    echo "FAIL  case models: the check passed"; \
	    exit 1; \
	elif grep -q '^FAIL edge_outputs slow: .* at edge_valid\[5\] ' $(MODELS_CASE)/check.log \
	     && ! grep -q ' stopped: ' $(MODELS_CASE)/check.log; then \
	    grep -E '^(PASS|FAIL) ' $(MODELS_CASE)/check.log; \
	    echo "PASS  case models: the check failed"; \
	else \
	    tail -n 20 $(MODELS_CASE)/check.log; \
	    echo "FAIL  case models: the check stopped for another reason"; \
	    exit 1; \
	fi

help: models-help
models-help:
	@echo "make check-models      the top's Liberty views against flat timing, slow and fast"
	@echo "make check-models-case the same check on a slow view with one arc changed, which must fail"
