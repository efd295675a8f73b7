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

# ============================================================================
# Synthesis
# ============================================================================

FINAL_MIE      := $(BUILD)/mie_final
FINAL_RTL       = $(FINAL_SRC)/rtl/mie_pkg.sv $(filter-out %/mie_pkg.sv,$(sort $(wildcard $(FINAL_SRC)/rtl/*.sv)))

# The patched RTL follows from the frozen RTL and the RTL patch, whose
# stamps stand for it. The partitions are black boxes timed by the base's
# placed block view, as in the base.
$(FINAL_MIE)/synth/mie.v: $(call final_stamp,$(wildcard rtl/*.sv) eco/rtl.patch constraints/mie_func.sdc \
                            tools/synth.tcl $(BUILD)/mie_gfmul/views/mie_gfmul_ss.lib) | $(FINAL_SRC)/applied
	@mkdir -p $(@D)
	SYNTH_TOP=mie SYNTH_RTL="$(FINAL_RTL)" SYNTH_SDC=$(MIE_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	SYNTH_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_BLACKBOX=mie_gfmul SYNTH_PARAMS="LANES=$(LANES)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

.PHONY: mie_final-synth
mie_final-synth: $(FINAL_MIE)/synth/mie.v
