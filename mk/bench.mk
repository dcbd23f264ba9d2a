# ----------------------------------------------------------------------------
# bench.mk
# Top-level testbench and reference model tests
# ----------------------------------------------------------------------------

BENCH_BUILD     := $(BUILD)/bench
BENCH_RUNS      := workload reset_core reset_axi threshold limits errors registers latency buffer_full packet_fifo buckets \
                   backpressure idle_time hold_total stale_stamp offset_walk
BENCH_PERIOD_NS ?= 1.136

BENCH_RTL := rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

BENCH_MODELS := $(sort $(wildcard sim/*.sv))

BENCH_TB := \
  tb/rsq_tb_pkg.sv \
  tb/rsq_tb.sv

.PHONY: bench model-test

$(BENCH_BUILD)/rsq_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -O2 --assert -Wno-fatal \
	  --Mdir $(BENCH_BUILD)/obj --top-module rsq_tb -o ../rsq_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

# One line per run: its name and its last line, as the sign-off tool reads it.
# The errors run turns on the soft upsets of the cell-store model.
bench: $(BENCH_BUILD)/rsq_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  extra=""; [ $$run = errors ] && extra=+ram_upsets; \
	  $(BENCH_BUILD)/rsq_tb +test=$$run $$extra +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_BUILD)/$$run.log | tail -n 1); \
	  printf '%-12s %s\n' "$$run" "$$last"; \
	  grep '^FIGURE ' $(BENCH_BUILD)/$$run.log | sed 's/^/             /'; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

model-test:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider
