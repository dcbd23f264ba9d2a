# ----------------------------------------------------------------------------
# cal.mk
# Lint, unit testbench and generic synthesis of the calendar partition
# ----------------------------------------------------------------------------

CAL_BUILD := $(BUILD)/cal

CAL_RTL := \
  rtl/rsq_pkg.sv \
  rtl/rsq_clock_gate.sv \
  rtl/rsq_rf_128x64.sv \
  rtl/rsq_cal_threshold.sv \
  rtl/rsq_cal_bitmap.sv \
  rtl/rsq_cal_walk.sv \
  rtl/rsq_reasm.sv \
  rtl/rsq_reasm_fifo.sv \
  rtl/rsq_owalk.sv \
  rtl/rsq_cal.sv

CAL_MODELS := \
  sim/ICGx1_ASAP7_75t_R.sv \
  sim/fakeregfile_128x64.sv

CAL_SEED ?= 1

.PHONY: cal-lint cal-sim cal-yosys

cal-lint:
	verilator --lint-only -Wall mk/cal.vlt $(CAL_MODELS) $(CAL_RTL) --top-module rsq_cal

$(CAL_BUILD)/rsq_cal_tb: $(CAL_RTL) $(CAL_MODELS) tb/unit/rsq_cal_tb.sv mk/cal.vlt
	@mkdir -p $(CAL_BUILD)
	verilator --binary --timing -j $(THREADS) -O2 --assert mk/cal.vlt \
	  --Mdir $(CAL_BUILD)/obj --top-module rsq_cal_tb -o ../rsq_cal_tb \
	  $(CAL_MODELS) $(CAL_RTL) tb/unit/rsq_cal_tb.sv

cal-sim: $(CAL_BUILD)/rsq_cal_tb
	$(CAL_BUILD)/rsq_cal_tb +verilator+seed+$(CAL_SEED) | tee $(CAL_BUILD)/rsq_cal_tb.log
	grep -q '^PASS rsq_cal_tb' $(CAL_BUILD)/rsq_cal_tb.log

# Generic cell count with the macros as black boxes
cal-yosys:
	mkdir -p $(CAL_BUILD)
	yosys -q -l $(CAL_BUILD)/yosys.log -p "read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib; \
	  read_slang $(CAL_RTL) sim/ICGx1_ASAP7_75t_R.sv; hierarchy -top rsq_cal; \
	  synth -top rsq_cal -flatten; stat"
