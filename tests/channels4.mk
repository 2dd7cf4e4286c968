# CONFIG SMOKE RUN AT CHANNELS = 4
# The tiles take no parameter override, so this run elaborates copies of the
# top and the tile whose default CHANNELS is 4, and the bench follows them.
CHANNELS4      := $(BUILD)/channels4
CHANNELS4_RUNS := workload config_then_run status random
SRAM_MODELS    := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                    RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                    RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: bench-channels4
bench-channels4:
	rm -rf $(CHANNELS4)
	mkdir -p $(CHANNELS4)/rtl
	for file in rtl/tg_top.sv rtl/tg_tile.sv; do \
	  sed 's/parameter int CHANNELS = 8/parameter int CHANNELS = 4/' $$file > $(CHANNELS4)/$$file; \
	  grep -q 'parameter int CHANNELS = 4' $(CHANNELS4)/$$file; \
	done
	{ echo '+define+FUNCTIONAL'; \
	  printf '%s\n' $(SRAM_MODELS) tb/tg_gate_cell.sv tb/tg_metal_cells.sv; \
	  printf '%s\n' $(filter-out rtl/tg_top.sv rtl/tg_tile.sv,$(sort $(wildcard rtl/*.sv))); \
	  echo $(CHANNELS4)/rtl/tg_top.sv; echo $(CHANNELS4)/rtl/tg_tile.sv; \
	  echo model/tg_model.sv; echo tb/tg_tb.sv; } > $(CHANNELS4)/files.f
	for run in $(CHANNELS4_RUNS); do \
	  $(call simulate,$(CHANNELS4)/files.f,tg_tb,TG_BENCH_CHANNELS=4) +test=$$run +period_ns=6.666 \
	    > $(CHANNELS4)/$$run.log 2>&1 || { tail -n 20 $(CHANNELS4)/$$run.log; exit 1; }; \
	  tail -n 1 $(CHANNELS4)/$$run.log | grep -qx 'BENCH PASS' || { tail -n 20 $(CHANNELS4)/$$run.log; exit 1; }; \
	  echo "CHANNELS=4 $$run: BENCH PASS"; \
	done
