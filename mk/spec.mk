# ============================================================================
# spec.mk  Reference model self-test and known-answer vectors
# ============================================================================

SPEC_BUILD := $(BUILD)/spec

.PHONY: model-test cases

model-test:
	$(PYTHON) model/test_model.py

# Regenerated vectors must match the committed ones exactly.
cases:
	rm -rf $(SPEC_BUILD)/cases
	$(PYTHON) model/mie_model.py --cases $(SPEC_BUILD)/cases
	diff -r tests/cases $(SPEC_BUILD)/cases
	@echo "tests/cases match the model"
