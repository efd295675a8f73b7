# ============================================================================
# metal.mk  Patched sources and checks of the metal revision
# ============================================================================

METAL          := $(BUILD)/metal
METAL_SRC      := $(METAL)/src
METAL_PATCHES  := eco/metal_rtl.patch eco/metal_bench.patch

.PHONY: metal-src test-metal-function mie_metal-synth

# ============================================================================
# Patched copy of the final revision's sources
# ============================================================================

# The final's patched copy is copied whole, and each patch of the metal
# revision must apply exactly over it, as the final's patches do over the
# frozen sources.
$(METAL_SRC)/applied: $(FINAL_SRC)/applied $(call stamp,$(METAL_PATCHES))
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(FINAL_SRC)/. $(METAL_SRC)/
	rm -f $(METAL_SRC)/applied
	@for file in $(METAL_PATCHES); do \
	    log=$(METAL)/$$(basename $$file .patch).log; \
	    if ! grep -q '^--- ' $$file; then \
	        echo "$$file: no changes" > $$log; \
	        continue; \
	    fi; \
	    patch -d $(METAL_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	        < $$file > $$log 2>&1 || { cat $$log; echo "$$file does not apply"; exit 1; }; \
	    if grep -E 'offset|fuzz|FAILED|ignored|Reversed|garbage|malformed' $$log; then \
	        echo "$$file applies only inexactly"; \
	        exit 1; \
	    fi; \
	done
	touch $@

metal-src: $(METAL_SRC)/applied

# ============================================================================
# Function checks
# ============================================================================

test-metal-function: $(METAL_SRC)/applied
	signoff run signoff/mie_metal.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_CI)/mie_metal

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The full synthesis of the patched copy, as for the final. It is the
# reference of the sign-off's equivalence check, and the metal change is
# derived from it register by register.
METAL_MIE      := $(BUILD)/mie_metal
METAL_RTL       = $(METAL_SRC)/rtl/mie_pkg.sv $(filter-out %/mie_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))

$(METAL_MIE)/synth/mie.v: $(call stamp,$(wildcard rtl/*.sv) eco/rtl.patch eco/metal_rtl.patch constraints/mie_func.sdc \
                            tools/synth.tcl $(GFMUL)/views/mie_gfmul_ss.lib) | $(METAL_SRC)/applied
	@mkdir -p $(@D)
	SYNTH_TOP=mie SYNTH_RTL="$(METAL_RTL)" SYNTH_SDC=$(MIE_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	SYNTH_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_BLACKBOX=mie_gfmul SYNTH_PARAMS="LANES=$(LANES)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

mie_metal-synth: $(METAL_MIE)/synth/mie.v
