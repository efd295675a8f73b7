# ============================================================================
# model.mk  Model checking of the context protocol
# ============================================================================

MODEL_SOURCE  := model/protocol
MODEL_BUILD   := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CC      := cc -O2 -mcx16 -pthread

# Models that must pass, and variants with a known fault that must fail
MODEL_PASS    := context_messages context_pipeline
MODEL_FAIL    := context_messages+PLAN_DUPLICATE \
                 context_messages+STRICT_MAP_RULE \
                 context_pipeline+DROP_BYPASS \
                 context_pipeline+PLAN_HOLD

.PHONY: model
model: $(addprefix model-pass-,$(MODEL_PASS)) $(addprefix model-fail-,$(MODEL_FAIL))
	@echo "model: all checks behaved as expected"

# ----------------------------------------------------------------------------
# Build and run one checker
# ----------------------------------------------------------------------------

# $(1) model, $(2) variant or empty, $(3) run name
define model_run
	@mkdir -p $(MODEL_BUILD)
	cc -E -P -x c $(if $(2),-D$(2)) $(MODEL_SOURCE)/$(1).m -o $(MODEL_BUILD)/$(3).m
	rumur --threads $(THREADS) $(MODEL_BUILD)/$(3).m -o $(MODEL_BUILD)/$(3).c
	$(MODEL_CC) $(MODEL_BUILD)/$(3).c -o $(MODEL_BUILD)/$(3)
	cd $(MODEL_BUILD) && /usr/bin/time -f "%e s" -o $(3).time \
	  timeout $(MODEL_TIMEOUT) ./$(3) > $(3).log 2>&1; echo $$? > $(3).status
	@grep -h "states, " $(MODEL_BUILD)/$(3).log | sed 's/^[[:space:]]*/$(3): /' || true
endef

model-pass-%:
	$(call model_run,$*,,$*)
	@if [ "$$(cat $(MODEL_BUILD)/$*.status)" = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "$*: PASS in $$(cat $(MODEL_BUILD)/$*.time)"; \
	else \
	  echo "$*: FAIL (status $$(cat $(MODEL_BUILD)/$*.status), 124 is the time limit), see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi

# A variant passes this check only when its checker ends in time with an error trace
model-fail-%:
	$(call model_run,$(word 1,$(subst +, ,$*)),$(word 2,$(subst +, ,$*)),$(subst +,-,$*))
	@run=$(subst +,-,$*); \
	if [ "$$(cat $(MODEL_BUILD)/$$run.status)" = 1 ] && grep -q "error trace" $(MODEL_BUILD)/$$run.log; then \
	  echo "$$run: fault found as expected: $$(grep -A2 'error trace for' $(MODEL_BUILD)/$$run.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "$$run: FAIL, the planted fault was not found (status $$(cat $(MODEL_BUILD)/$$run.status))"; \
	  exit 1; \
	fi
