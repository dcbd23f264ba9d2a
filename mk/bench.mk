# ----------------------------------------------------------------------------
# bench.mk
# Top-level testbench and reference model tests
# ----------------------------------------------------------------------------

BENCH_BUILD     := $(BUILD)/bench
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

# The runs are the plusargs entries of design.json, which the sign-off tool
# runs too. One line per run: its plusargs and its last line, as the tool
# reads it.
bench: $(BENCH_BUILD)/rsq_tb
	@status=0; index=0; \
	while read -r args; do \
	  index=$$((index + 1)); \
	  $(BENCH_BUILD)/rsq_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/run_$$index.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_BUILD)/run_$$index.log | tail -n 1); \
	  printf '%s\n    %s\n' "$$args" "$$last"; \
	  grep '^FIGURE ' $(BENCH_BUILD)/run_$$index.log | sed 's/^/    /'; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	[ $$index -gt 0 ] || { echo "bench: design.json lists no runs"; status=1; }; \
	exit $$status

model-test:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider
