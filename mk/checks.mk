# ----------------------------------------------------------------------------
# checks.mk
# The project's own checks beside the sign-off command
# ----------------------------------------------------------------------------

CHECKS_LEVELS     := rsq_bank rsq_cal rsq_top
CHECKS_PARTITIONS := rsq_bank rsq_cal
CHECKS_TESTS      := $(BUILD)/tests
CHECKS_STAGE      ?= 6_final
CHECKS_SIGNOFF    ?= build/signoff

.PHONY: checks checks-bad scan-flush scan-flush-bad flat-timing flat-timing-placed flat-timing-bad \
        outline outline-bad dequeue-latency dequeue-latency-rtl dequeue-latency-bad partition-pins-bad \
        $(addprefix scan-flush-,$(CHECKS_LEVELS))

checks: scan-flush flat-timing outline dequeue-latency

checks-bad: scan-flush-bad flat-timing-bad outline-bad dequeue-latency-bad partition-pins-bad handoff-sdc-bad

# ============================================================================
# Netlists
# ============================================================================

# The flow writes 6_final.v. For an earlier stage the netlist is written
# here from that stage's database (CHECKS_STAGE=3_place or 4_cts).
checks_netlist = $(if $(filter 6_final,$(CHECKS_STAGE)),$(BUILD)/$(1)/pnr/6_final.v,$(BUILD)/$(1)/checks/$(CHECKS_STAGE).v)

define CHECKS_EARLY_NETLIST
$(BUILD)/%/checks/$(1).v: $(BUILD)/%/pnr/$(1).odb scripts/write_netlist.py
	@mkdir -p $$(@D)
	openroad -exit -no_splash -no_init -python scripts/write_netlist.py $$< $$@
endef

$(foreach stage,3_place 4_cts,$(eval $(call CHECKS_EARLY_NETLIST,$(stage))))

# ============================================================================
# Scan shift simulation
# ============================================================================

scan-flush: $(addprefix scan-flush-,$(CHECKS_LEVELS))

define CHECKS_SCAN
scan-flush-$(1): $(call checks_netlist,$(1)) $(if $(filter rsq_top,$(1)),$(foreach p,$(CHECKS_PARTITIONS),$(call checks_netlist,$(p))))
	$(PYTHON) scripts/scan_flush.py $(1) $$< \
	  $(if $(filter rsq_top,$(1)),$(foreach p,$(CHECKS_PARTITIONS),--block $(call checks_netlist,$(p)))) \
	  --out $(BUILD)/$(1)/checks/scan_flush_$(CHECKS_STAGE) --threads $(THREADS)
endef

$(foreach l,$(CHECKS_LEVELS),$(eval $(call CHECKS_SCAN,$(l))))

# The flush must fail on a chain that is cut, and pass the seven others.
scan-flush-bad:
	@mkdir -p $(CHECKS_TESTS)
	$(PYTHON) tests/cases/scan_flush_bad.py $(CHECKS_TESTS)/scan_flush_bad.v
	@if $(PYTHON) scripts/scan_flush.py rsq_bank $(CHECKS_TESTS)/scan_flush_bad.v \
	    --out $(CHECKS_TESTS)/scan_flush_bad --threads $(THREADS) > $(CHECKS_TESTS)/scan_flush_bad.log 2>&1; then \
	  echo "scan_flush passed a broken chain"; exit 1; \
	fi
	@grep -Eq '^FAIL +flush +scan_in\[5\] does not flush' $(CHECKS_TESTS)/scan_flush_bad.log
	@test $$(grep -Ec '^PASS +flush ' $(CHECKS_TESTS)/scan_flush_bad.log) -eq 7
	@echo "scan_flush fails on the broken chain, as it must"

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

CHECKS_FLAT_NETLISTS = $(foreach l,$(CHECKS_LEVELS),--netlist $(l)=$(call checks_netlist,$(l)))

flat-timing: $(foreach l,$(CHECKS_LEVELS),$(call checks_netlist,$(l)))
	$(PYTHON) scripts/flat_timing.py $(CHECKS_FLAT_NETLISTS) \
	  $(foreach l,$(CHECKS_LEVELS),--parasitics $(l)=$(CHECKS_SIGNOFF)/$(l)/parasitics) \
	  --out $(BUILD)/flat_timing --threads $(THREADS)

# A trial on placed netlists, before anything is routed
flat-timing-placed: CHECKS_STAGE = 3_place
flat-timing-placed: $(foreach l,$(CHECKS_LEVELS),$(BUILD)/$(l)/checks/3_place.v)
	$(PYTHON) scripts/flat_timing.py --placed $(CHECKS_FLAT_NETLISTS) \
	  --out $(BUILD)/flat_timing_placed --threads $(THREADS)

# Flat timing must fail when a level's parasitics are missing.
flat-timing-bad:
	@mkdir -p $(CHECKS_TESTS)
	$(PYTHON) tests/cases/flat_timing_bad.py $(CHECKS_TESTS)/flat_timing_bad
	@if $(PYTHON) scripts/flat_timing.py \
	    $(foreach l,$(CHECKS_LEVELS),--netlist $(l)=$(CHECKS_TESTS)/flat_timing_bad/$(l).v \
	      --parasitics $(l)=$(CHECKS_TESTS)/flat_timing_bad/$(l)) \
	    --out $(CHECKS_TESTS)/flat_timing_bad/out > $(CHECKS_TESTS)/flat_timing_bad.log 2>&1; then \
	  echo "flat_timing passed without the parasitics of rsq_cal"; exit 1; \
	fi
	@grep -Eq '^FAIL +inputs +missing rsq_cal parasitics .*/FF\.spef' $(CHECKS_TESTS)/flat_timing_bad.log
	@echo "flat_timing fails on the missing parasitics, as it must"

# ============================================================================
# Outline figures
# ============================================================================

CHECKS_OUTLINE_ARGS = \
  $(foreach p,$(CHECKS_PARTITIONS),--floorplan $(p)=$(BUILD)/$(p)/pnr/2_1_floorplan.odb) \
  $(foreach l,$(CHECKS_LEVELS),--final $(l)=$(BUILD)/$(l)/pnr/$(CHECKS_STAGE).odb) \
  $(foreach l,$(CHECKS_LEVELS),--report $(l)=$(CHECKS_SIGNOFF)/$(l)/report.json)

outline:
	openroad -exit -no_splash -no_init -python scripts/outline.py $(CHECKS_OUTLINE_ARGS)

# The outline check must fail on a layout and reports that break every target.
outline-bad:
	@mkdir -p $(CHECKS_TESTS)
	$(PYTHON) tests/cases/outline_bad.py $(CHECKS_TESTS)/outline_bad
	@if openroad -exit -no_splash -no_init -python scripts/outline.py \
	    $(foreach p,$(CHECKS_PARTITIONS),--floorplan $(p)=$(CHECKS_TESTS)/outline_bad/$(p).def) \
	    $(foreach l,$(CHECKS_LEVELS),--final $(l)=$(CHECKS_TESTS)/outline_bad/$(l).def) \
	    $(foreach l,$(CHECKS_LEVELS),--report $(l)=$(CHECKS_TESTS)/outline_bad/$(l).json) \
	    > $(CHECKS_TESTS)/outline_bad.log 2>&1; then \
	  echo "outline passed a layout that breaks its targets"; exit 1; \
	fi
	@for item in utilization channel slvt ir; do \
	  grep -Eq "^FAIL +$$item " $(CHECKS_TESTS)/outline_bad.log || { echo "outline did not fail on $$item"; exit 1; }; \
	done
	@echo "outline fails on every target of the bad layout, as it must"

# ============================================================================
# Dequeue to first beat
# ============================================================================

dequeue-latency: $(foreach l,$(CHECKS_LEVELS),$(call checks_netlist,$(l)))
	$(PYTHON) scripts/dequeue_latency.py $(CHECKS_FLAT_NETLISTS) \
	  --out $(BUILD)/dequeue_latency_$(CHECKS_STAGE) --threads $(THREADS)

# The same measurement on the RTL, for reference
dequeue-latency-rtl:
	$(PYTHON) scripts/dequeue_latency.py --rtl --out $(BUILD)/dequeue_latency_rtl --threads $(THREADS)

# The measurement must fail on an RTL copy with two extra dequeue stages.
dequeue-latency-bad:
	@rm -rf $(CHECKS_TESTS)/dequeue_latency_bad
	$(PYTHON) tests/cases/dequeue_latency_bad.py $(CHECKS_TESTS)/dequeue_latency_bad/rtl
	@if $(PYTHON) scripts/dequeue_latency.py --rtl --rtl-dir $(CHECKS_TESTS)/dequeue_latency_bad/rtl \
	    --out $(CHECKS_TESTS)/dequeue_latency_bad --threads $(THREADS) > $(CHECKS_TESTS)/dequeue_latency_bad.log 2>&1; then \
	  echo "dequeue_latency passed two extra stages"; exit 1; \
	fi
	@grep -Eq '^FAIL +latency .* 1[01] from the commit, at most 9' $(CHECKS_TESTS)/dequeue_latency_bad.log
	@echo "dequeue_latency fails on the extra stages, as it must"

# ============================================================================
# Partition pins on the top's tracks
# ============================================================================

# The floorplan check of the top must fail where a partition's pins leave
# the top's tracks: u_bank2 moved 6 nm east of the top's floorplan, while
# the other partitions stay on track.
partition-pins-bad: $(BUILD)/rsq_top/pnr/2_floorplan.odb
	@mkdir -p $(CHECKS_TESTS)
	openroad -exit -no_splash -no_init -python tests/cases/partition_pins_bad.py $< $(CHECKS_TESTS)/partition_pins_bad.odb
	@if openroad -exit -no_splash -no_init -python scripts/check_floorplan.py rsq_top \
	    $(CHECKS_TESTS)/partition_pins_bad.odb > $(CHECKS_TESTS)/partition_pins_bad.log 2>&1; then \
	  echo "check_floorplan passed a partition off the top's tracks"; exit 1; \
	fi
	@grep -Eq '^FAIL +partition pins +u_bank2 MY: 0 of [0-9]+ pin shapes' $(CHECKS_TESTS)/partition_pins_bad.log
	@test $$(grep -Ec '^PASS +partition pins ' $(CHECKS_TESTS)/partition_pins_bad.log) -eq 4
	@echo "check_floorplan fails on u_bank2 off the top's tracks, as it must"
