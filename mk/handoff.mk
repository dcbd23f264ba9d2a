# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off constraints and views of the top
# ----------------------------------------------------------------------------

HANDOFF_MODES := func shift
HANDOFF_SDC   := $(BUILD)/rsq_top/handoff
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_RUN    = set -o pipefail; MODE=$(1) OUT_DIR=$(HANDOFF_SDC) NETLIST=$(2) $(3) \
                 sta -no_init -no_splash -exit flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_SDC)/rsq_top_$(1)$(4).log

.PHONY: handoff handoff-sdc handoff-sdc-bad

# ============================================================================
# Constraints with literal values
# ============================================================================

handoff-sdc: $(foreach m,$(HANDOFF_MODES),$(HANDOFF_SDC)/rsq_top_$(m).sdc)

# The constraints name top ports only, so the synthesized netlist serves
# and the file is ready before layout. A file that does not read back to
# the same endpoint slacks in a session of its own is removed.
$(HANDOFF_SDC)/rsq_top_%.sdc $(HANDOFF_SDC)/rsq_top_%.slack: $(BUILD)/rsq_top/synth/rsq_top.v \
    constraints/rsq_top.sdc constraints/rsq_top_%.sdc flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_SDC)
	$(call HANDOFF_RUN,$*,$<)
	$(call HANDOFF_RUN,$*,$<,CHECK=1,_check) || { rm -f $(HANDOFF_SDC)/rsq_top_$*.sdc; exit 1; }

# The read-back must fail on a file whose output delay on pkt_valid is
# 1 ps short of the one that the project's constraints give.
handoff-sdc-bad: $(HANDOFF_SDC)/rsq_top_func.sdc
	@mkdir -p $(CHECKS_TESTS)/handoff_sdc_bad
	cp $(HANDOFF_SDC)/rsq_top_func.slack $(CHECKS_TESTS)/handoff_sdc_bad/
	sed 's/^set_output_delay 454.4000 \(.*pkt_valid\)/set_output_delay 453.4000 \1/' $< > $(CHECKS_TESTS)/handoff_sdc_bad/rsq_top_func.sdc
	@! cmp -s $< $(CHECKS_TESTS)/handoff_sdc_bad/rsq_top_func.sdc
	@if MODE=func OUT_DIR=$(CHECKS_TESTS)/handoff_sdc_bad NETLIST=$(BUILD)/rsq_top/synth/rsq_top.v CHECK=1 \
	    sta -no_init -no_splash -exit flow/handoff_sdc.tcl > $(CHECKS_TESTS)/handoff_sdc_bad.log 2>&1; then \
	  echo "handoff_sdc passed a changed packet output budget"; exit 1; \
	fi
	@grep -Eq '^FAIL +slack +[0-9]+ of [0-9]+ endpoint slacks differ' $(CHECKS_TESTS)/handoff_sdc_bad.log
	@grep -Eq 'got max pkt_valid ' $(CHECKS_TESTS)/handoff_sdc_bad.log
	@echo "handoff_sdc fails on the changed budget, as it must"

# ============================================================================
# Hand-off folder
# ============================================================================

# The platform has one set of extraction rules, so each level's one SPEF
# serves every corner. The top's netlist and SPEF name the partitions'
# instances, whose own netlists and SPEF come with them.
HANDOFF_FILES := \
  rsq_top.gds:rsq_top/pnr/6_final.gds \
  rsq_top.lef:rsq_top/pnr/rsq_top.lef \
  rsq_top_slow.lib:rsq_top/pnr/rsq_top_slow.lib \
  rsq_top_fast.lib:rsq_top/pnr/rsq_top_fast.lib \
  rsq_top_typ.lib:rsq_top/pnr/rsq_top_typ.lib \
  rsq_top.v:rsq_top/pnr/6_final.v \
  rsq_top.spef:rsq_top/pnr/6_final.spef \
  rsq_bank.v:rsq_bank/pnr/6_final.v \
  rsq_bank.spef:rsq_bank/pnr/6_final.spef \
  rsq_cal.v:rsq_cal/pnr/6_final.v \
  rsq_cal.spef:rsq_cal/pnr/6_final.spef \
  rsq_top_func.sdc:rsq_top/handoff/rsq_top_func.sdc \
  rsq_top_shift.sdc:rsq_top/handoff/rsq_top_shift.sdc

handoff_name   = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))

handoff: $(foreach f,$(HANDOFF_FILES),$(HANDOFF_DIR)/$(call handoff_name,$(f)))

define HANDOFF_COPY
$(HANDOFF_DIR)/$(call handoff_name,$(1)): $(BUILD)/$(call handoff_source,$(1))
	@mkdir -p $(HANDOFF_DIR)
	cp $$< $$@
endef

$(foreach f,$(HANDOFF_FILES),$(eval $(call HANDOFF_COPY,$(f))))
