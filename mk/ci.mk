# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

SIGNOFF_CI := $(BUILD)/signoff-ci

.PHONY: test test-function test-early

# Function checks per level
test-function:
	signoff run signoff/mie_gfmul.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/mie_gfmul
	signoff run signoff/mie.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/mie

# Constraints on the placed databases
test-early: ci-flow
	signoff run signoff/mie_gfmul.toml -j $(THREADS) --early $(GFMUL_EARLY_DEF) --out $(SIGNOFF_CI)/mie_gfmul.early
	signoff run signoff/mie.toml -j $(THREADS) --early $(MIE_EARLY_DEF) --out $(SIGNOFF_CI)/mie.early

# The speed grade's and the four-lane derivative's function, flow through
# global placement, early runs and floorplan checks follow those of the
# released levels; the compact derivative's function is the metal
# revision's, and its flow, early run and floorplan check follow.
test: model-test test-function test-final-function test-metal-function test-fast-function test-quad-function \
      ci-flow ci-flow-fast ci-flow-quad ci-flow-compact equiv-ci reset-xcheck reset-xcheck-netlist test-early \
      test-fast-early test-quad-early test-compact-early check-floorplan check-floorplan-fast check-floorplan-quad \
      check-floorplan-compact
	@echo "CI checks passed"
