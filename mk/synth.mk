# ----------------------------------------------------------------------------
# synth.mk
# Yosys synthesis of the partitions and the top
# ----------------------------------------------------------------------------

SYNTH_LEVELS  := rsq_bank rsq_cal rsq_top
SYNTH_JSON     = $(if $(filter rsq_top,$(1)),design.json,designs/$(1).json)
SYNTH_READ     = $(sort $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call SYNTH_JSON,$(1))))

# Each level's file list is read once, when make starts.
$(foreach level,$(SYNTH_LEVELS),$(eval SYNTH_SOURCES_$(level) := $(call SYNTH_READ,$(level))))
SYNTH_GZ_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib.gz))

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))

synth: $(addprefix synth-,$(SYNTH_LEVELS))

# Each level gets its own run-time copy of the slow Liberty files, because
# ABC and the size report read them uncompressed.
define SYNTH_LEVEL
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/inputs.stamp: FORCE
	@scripts/stamp $$@ flow/synth.tcl mk/synth.mk signoff/$(1).limits.toml $(call SYNTH_JSON,$(1)) $(SYNTH_SOURCES_$(1))

$(BUILD)/$(1)/synth/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $$(@D)
	gunzip -c $$< > $$@

$(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/stat.txt &: $(BUILD)/$(1)/synth/inputs.stamp \
    $(addprefix $(BUILD)/$(1)/synth/lib/,$(notdir $(SYNTH_GZ_LIBS:.gz=)))
	LEVEL=$(1) SOURCES="$(SYNTH_SOURCES_$(1))" yosys -q -l $(BUILD)/$(1)/synth/synth.log -c flow/synth.tcl
	@sed '/^$$$$/q' $(BUILD)/$(1)/synth/stat.txt
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call SYNTH_LEVEL,$(level))))
