# ----------------------------------------------------------------------------
# model.mk
# Murphi model checks of resequencing
# ----------------------------------------------------------------------------

MODEL_BUILD   := $(BUILD)/model
MODEL_SOURCES := $(sort $(wildcard model/murphi/*.m))
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_FAULTS  ?= 1 2 3 4 5 6 7
MODEL_CONFIGS ?= 1 2
MODEL_PIPELINE_FAULTS ?= 1 2 3 4 5 6 7

MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --output
MODEL_CC      := cc -O2 -mcx16
MODEL_ERROR   := Assertion failed|[Ii]nvariant .* failed|liveness property .* violated|deadlock

.PHONY: model model-bug model-tool

# ============================================================================
# Tool
# ============================================================================

# The models run outside CI, often on a fresh machine, so rumur is installed
# here when it is missing.
model-tool:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

# ============================================================================
# Model checks
# ============================================================================

# Every model runs, and the target fails afterwards if any of them found an
# error or ran past the time-out. A model with a CONFIG constant runs once
# for each configuration, from a copy with that constant set.
model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for source in $(MODEL_SOURCES); do \
	  configs=0; \
	  if grep -Eq '^  CONFIG +: ' $$source; then configs="$(MODEL_CONFIGS)"; fi; \
	  for config in $$configs; do \
	    out=$(MODEL_BUILD)/$$(basename $$source .m); \
	    model=$$source; \
	    if [ $$config -ne 0 ]; then \
	      out=$${out}_config$$config; \
	      model=$$out.m; \
	      sed -E "s/^(  CONFIG +: )[0-9]+;/\1$$config;/" $$source > $$model; \
	    fi; \
	    echo "model $$(basename $$out)"; \
	    $(MODEL_RUMUR) $$out.c $$model || { status=1; continue; }; \
	    $(MODEL_CC) -o $$out $$out.c -lpthread || { status=1; continue; }; \
	    result=0; \
	    timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1 || result=$$?; \
	    sed -n '/^Status:/,$$p' $$out.log | grep -v '^$$'; \
	    if [ $$result -eq 124 ]; then echo "stopped after $(MODEL_TIMEOUT) s"; fi; \
	    if [ $$result -ne 0 ]; then echo "FAIL, see $$out.log"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# ============================================================================
# Fault runs
# ============================================================================

# Each fault is set in a copy of a model, which must then report an error.
# Fault 1 of the message model is the threshold applied at insert. The
# pipeline faults run in its calendar configuration.
model-bug: model-tool
	@mkdir -p $(MODEL_BUILD)/fault
	@status=0; \
	for run in $(addprefix rsq_cells:,$(MODEL_FAULTS)) $(addprefix rsq_pipeline:,$(MODEL_PIPELINE_FAULTS)); do \
	  model=$${run%%:*}; \
	  fault=$${run##*:}; \
	  out=$(MODEL_BUILD)/fault/$${model}_fault$$fault; \
	  sed -E -e "s/^(  BUG +: )0;/\1$$fault;/" -e "s/^(  CONFIG +: )[0-9]+;/\11;/" model/murphi/$$model.m > $$out.m; \
	  grep -Eq "^  BUG +: $$fault;" $$out.m || { echo "$$model fault $$fault: BUG not set"; status=1; continue; }; \
	  $(MODEL_RUMUR) $$out.c $$out.m || { status=1; continue; }; \
	  $(MODEL_CC) -o $$out $$out.c -lpthread || { status=1; continue; }; \
	  result=0; \
	  timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1 || result=$$?; \
	  found=$$(grep -m 1 -E '$(MODEL_ERROR)' $$out.log | sed 's/^[[:space:]]*//'); \
	  if [ $$result -eq 1 ] && [ -n "$$found" ]; then \
	    echo "$$model fault $$fault: counterexample, $$found"; \
	  else \
	    echo "$$model fault $$fault: FAIL, no counterexample, see $$out.log"; status=1; \
	  fi; \
	done; \
	exit $$status
