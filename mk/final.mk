# ============================================================================
# final.mk  Patched sources and checks of the final revision
# ============================================================================

# This file is read before flow.mk, so prerequisites name build paths
# directly; recipes are expanded later and use flow.mk's variables.

FINAL          := $(BUILD)/final
FINAL_SRC      := $(FINAL)/src
FINAL_PATCHES  := eco/rtl.patch eco/bench.patch
FINAL_INPUTS   := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.sv tests/*.sv tests/cases/*.hex))
final_stamp     = $(patsubst %,$(BUILD)/stamps/%.sha256,$(1))

.PHONY: final-src test-final-function

# ============================================================================
# Patched copy of the frozen sources
# ============================================================================

# The frozen RTL, testbench and tests are copied, and each patch must apply
# exactly: a rejected hunk, fuzz or an offset fails the copy. A patch file
# that holds only its banner changes nothing.
$(FINAL_SRC)/applied: $(call final_stamp,$(FINAL_INPUTS) $(FINAL_PATCHES))
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp --parents $(FINAL_INPUTS) $(FINAL_SRC)/
	@for file in $(FINAL_PATCHES); do \
	    log=$(FINAL)/$$(basename $$file .patch).log; \
	    if ! grep -q '^--- ' $$file; then \
	        echo "$$file: no changes" > $$log; \
	        continue; \
	    fi; \
	    patch -d $(FINAL_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	        < $$file > $$log 2>&1 || { cat $$log; echo "$$file does not apply"; exit 1; }; \
	    if grep -E 'offset|fuzz|FAILED|ignored|Reversed|garbage|malformed' $$log; then \
	        echo "$$file applies only inexactly"; \
	        exit 1; \
	    fi; \
	done
	touch $@

final-src: $(FINAL_SRC)/applied

# ============================================================================
# Function checks
# ============================================================================

# Bench, coverage and mutants of the final revision on the patched copy
test-final-function: $(FINAL_SRC)/applied
	signoff run signoff/mie_final.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_CI)/mie_final
