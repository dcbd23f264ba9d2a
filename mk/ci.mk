# ----------------------------------------------------------------------------
# ci.mk
# Continuous integration targets
# ----------------------------------------------------------------------------

CI_SIGNOFF := $(BUILD)/signoff

.PHONY: ci ci-function ci-layout ci-early ci-floorplan ci-checks check-floorplan-bad

ci: ci-function ci-layout ci-checks

# ============================================================================
# Function: testbench, coverage and mutants on the RTL
# ============================================================================

ci-function:
	$(MAKE) model-test
	signoff run signoff/rsq_top.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/ci_function

# ============================================================================
# Layout: synthesis of every level, rsq_bank through placement, early checks
# ============================================================================

ci-layout: ci-early ci-floorplan

ci-early: place-rsq_bank synth-rsq_cal synth-rsq_top
	signoff run signoff/rsq_bank.toml --early $(BUILD)/rsq_bank/pnr/3_place.odb --out $(CI_SIGNOFF)/ci_early_bank
	signoff run signoff/rsq_cal.toml --early $(BUILD)/rsq_cal/synth/rsq_cal.v --out $(CI_SIGNOFF)/ci_early_cal
	signoff run signoff/rsq_top.toml --early $(BUILD)/rsq_top/synth/rsq_top.v --out $(CI_SIGNOFF)/ci_early_top

ci-floorplan: check-floorplan-rsq_bank check-floorplan-bad

# The floorplan check must fail on a layout that breaks its targets.
check-floorplan-bad:
	@mkdir -p $(BUILD)/tests
	$(PYTHON) tests/cases/check_floorplan_bad.py $(BUILD)/tests/check_floorplan_bad.def
	@if openroad -exit -no_splash -no_init -python scripts/check_floorplan.py rsq_bank \
	    $(BUILD)/tests/check_floorplan_bad.def > $(BUILD)/tests/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a layout that breaks its targets"; exit 1; \
	fi
	@grep -q "Floorplan check of rsq_bank FAILED" $(BUILD)/tests/check_floorplan_bad.log
	@echo "check_floorplan fails on the bad layout, as it must"

# ============================================================================
# Own checks: the four-state simulation, and the bad cases of the scripts
# ============================================================================

ci-checks: fourstate fourstate-bad scan-flush-bad flat-timing-bad outline-bad
