# ----------------------------------------------------------------------------
# fourstate.mk
# Four-state reset simulation of the top in Icarus
# ----------------------------------------------------------------------------

FOURSTATE_BUILD   := $(BUILD)/fourstate
FOURSTATE_RTL     := rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FOURSTATE_MODELS  := $(sort $(wildcard sim/*.sv))
FOURSTATE_TB      := tb/fourstate/rsq_fourstate_tb.sv
FOURSTATE_TIMEOUT ?= 600

# Icarus reports each part-select in an always_comb block as a "sorry"
# line and makes the block sensitive to the whole vector, which changes no
# result, so the messages go to the compile log only.
FOURSTATE_IVERILOG := iverilog -g2012 -s rsq_fourstate_tb

.PHONY: fourstate fourstate-bad

# ============================================================================
# Four-state simulation
# ============================================================================

$(FOURSTATE_BUILD)/rsq_fourstate.vvp: $(FOURSTATE_RTL) $(FOURSTATE_MODELS) $(FOURSTATE_TB)
	@mkdir -p $(FOURSTATE_BUILD)
	@$(FOURSTATE_IVERILOG) -o $@ $^ > $(FOURSTATE_BUILD)/iverilog.log 2>&1 || \
	  { cat $(FOURSTATE_BUILD)/iverilog.log; rm -f $@; exit 1; }

# Passes only on a clean exit whose last verdict is FOURSTATE PASS
fourstate: $(FOURSTATE_BUILD)/rsq_fourstate.vvp
	@status=0; \
	timeout $(FOURSTATE_TIMEOUT) vvp -n $< > $(FOURSTATE_BUILD)/fourstate.log 2>&1 || status=$$?; \
	grep -e '^FIGURE ' -e '^ERROR ' -e '^FOURSTATE ' $(FOURSTATE_BUILD)/fourstate.log; \
	verdict=$$(grep '^FOURSTATE ' $(FOURSTATE_BUILD)/fourstate.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "FOURSTATE PASS" ]; then \
	  echo "four-state simulation failed (exit status $$status)"; exit 1; \
	fi

# ============================================================================
# Bad case
# ============================================================================

# The simulation must fail on a top whose plane credit count has no reset.
FOURSTATE_BAD := $(FOURSTATE_BUILD)/bad

fourstate-bad:
	@mkdir -p $(FOURSTATE_BAD)
	$(PYTHON) tests/cases/fourstate_bad.py rtl/rsq_plane_rx.sv $(FOURSTATE_BAD)/rsq_plane_rx.sv
	@$(FOURSTATE_IVERILOG) -o $(FOURSTATE_BAD)/rsq_fourstate.vvp \
	  $(filter-out rtl/rsq_plane_rx.sv,$(FOURSTATE_RTL)) $(FOURSTATE_BAD)/rsq_plane_rx.sv \
	  $(FOURSTATE_MODELS) $(FOURSTATE_TB) > $(FOURSTATE_BAD)/iverilog.log 2>&1 || \
	  { cat $(FOURSTATE_BAD)/iverilog.log; exit 1; }
	@if timeout $(FOURSTATE_TIMEOUT) vvp -n $(FOURSTATE_BAD)/rsq_fourstate.vvp > $(FOURSTATE_BAD)/fourstate.log 2>&1; then \
	  grep '^FOURSTATE ' $(FOURSTATE_BAD)/fourstate.log; \
	  echo "four-state simulation exited cleanly on a top with an unreset credit count"; exit 1; \
	fi
	@grep -e '^ERROR ' -e '^FOURSTATE ' $(FOURSTATE_BAD)/fourstate.log | head -n 5
	@grep -q '^FOURSTATE FAIL' $(FOURSTATE_BAD)/fourstate.log
	@grep -q '^ERROR cycle [0-9]*: plane[0-3]_credit is unknown' $(FOURSTATE_BAD)/fourstate.log
	@echo "four-state simulation fails on the unreset credit count, as it must"
