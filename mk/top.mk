# ----------------------------------------------------------------------------
# top.mk
# Lint and unit testbenches of the top level
# ----------------------------------------------------------------------------

TOP_BUILD := $(BUILD)/top

TOP_MODELS := sim/ICGx1_ASAP7_75t_R.sv

TOP_HUB_RTL := \
  rtl/rsq_pkg.sv \
  rtl/rsq_clock_gate.sv \
  rtl/rsq_hub_slot_queue.sv \
  rtl/rsq_hub.sv

TOP_REGS_RTL := \
  rtl/rsq_pkg.sv \
  rtl/rsq_clock_gate.sv \
  rtl/rsq_counter.sv \
  rtl/rsq_regs.sv \
  rtl/rsq_axi_slave.sv

TOP_READ_RTL := \
  rtl/rsq_pkg.sv \
  rtl/rsq_clock_gate.sv \
  rtl/rsq_read_xbar.sv \
  rtl/rsq_out_stage.sv

TOP_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -O2 --assert

.PHONY: top-lint top-sim top-sim-hub top-sim-regs top-sim-read

# The whole tree, partitions included, with the package read once
top-lint:
	verilator --lint-only -Wall mk/top.vlt rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	  $(sort $(wildcard sim/*.sv)) --top-module rsq_top

top-sim: top-sim-hub top-sim-regs top-sim-read

# ----------------------------------------------------------------------------
# Hub
# ----------------------------------------------------------------------------

$(TOP_BUILD)/rsq_hub_tb: $(TOP_HUB_RTL) $(TOP_MODELS) tb/unit/rsq_hub_tb.sv
	@mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR) --Mdir $(TOP_BUILD)/hub --top-module rsq_hub_tb -o ../rsq_hub_tb \
	  $(TOP_MODELS) $(TOP_HUB_RTL) tb/unit/rsq_hub_tb.sv

top-sim-hub: $(TOP_BUILD)/rsq_hub_tb
	$(TOP_BUILD)/rsq_hub_tb | tee $(TOP_BUILD)/rsq_hub_tb.log
	grep -q '^PASS rsq_hub_tb' $(TOP_BUILD)/rsq_hub_tb.log

# ----------------------------------------------------------------------------
# Register port and counters
# ----------------------------------------------------------------------------

$(TOP_BUILD)/rsq_regs_tb: $(TOP_REGS_RTL) $(TOP_MODELS) tb/unit/rsq_regs_tb.sv
	@mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR) --Mdir $(TOP_BUILD)/regs --top-module rsq_regs_tb -o ../rsq_regs_tb \
	  $(TOP_MODELS) $(TOP_REGS_RTL) tb/unit/rsq_regs_tb.sv

top-sim-regs: $(TOP_BUILD)/rsq_regs_tb
	$(TOP_BUILD)/rsq_regs_tb | tee $(TOP_BUILD)/rsq_regs_tb.log
	grep -q '^PASS rsq_regs_tb' $(TOP_BUILD)/rsq_regs_tb.log

# ----------------------------------------------------------------------------
# Read crossbar and output stage
# ----------------------------------------------------------------------------

$(TOP_BUILD)/rsq_read_tb: $(TOP_READ_RTL) $(TOP_MODELS) tb/unit/rsq_read_tb.sv
	@mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR) --Mdir $(TOP_BUILD)/read --top-module rsq_read_tb -o ../rsq_read_tb \
	  $(TOP_MODELS) $(TOP_READ_RTL) tb/unit/rsq_read_tb.sv

top-sim-read: $(TOP_BUILD)/rsq_read_tb
	$(TOP_BUILD)/rsq_read_tb | tee $(TOP_BUILD)/rsq_read_tb.log
	grep -q '^PASS rsq_read_tb' $(TOP_BUILD)/rsq_read_tb.log
