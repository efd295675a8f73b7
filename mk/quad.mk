# ============================================================================
# quad.mk  Sources, synthesis and layout of the four-lane derivative
# ============================================================================

# The four-lane derivative carries the metal revision's function with
# LANES = 4, on an outline of its own. Its sources are the metal revision's
# patched copy with eco/quad_rtl.patch and eco/quad_bench.patch over it. Its
# partition is the released mie_gfmul layout, placed five times, and its
# constraints are the base's.

QUAD           := $(BUILD)/quad
QUAD_SRC       := $(QUAD)/src
QUAD_PATCHES   := eco/quad_rtl.patch eco/quad_bench.patch
QUAD_LANES     := 4
QUAD_SDC       := constraints/mie_func.sdc
QUAD_LAYOUT    := $(QUAD)/mie
QUAD_MIE       := $(BUILD)/mie_quad

.PHONY: quad-src test-quad-function mie_quad-synth

# ============================================================================
# Patched copy of the metal revision's sources
# ============================================================================

$(QUAD_SRC)/applied: $(METAL_SRC)/applied $(call stamp,$(QUAD_PATCHES))
	rm -rf $(QUAD_SRC)
	mkdir -p $(QUAD_SRC)
	cp -r $(METAL_SRC)/. $(QUAD_SRC)/
	rm -f $(QUAD_SRC)/applied
	@for file in $(QUAD_PATCHES); do \
	    log=$(QUAD)/$$(basename $$file .patch).log; \
	    if ! grep -q '^--- ' $$file; then \
	        echo "$$file: no changes" > $$log; \
	        continue; \
	    fi; \
	    patch -d $(QUAD_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	        < $$file > $$log 2>&1 || { cat $$log; echo "$$file does not apply"; exit 1; }; \
	    if grep -E 'offset|fuzz|FAILED|ignored|Reversed|garbage|malformed' $$log; then \
	        echo "$$file applies only inexactly"; \
	        exit 1; \
	    fi; \
	done
	touch $@

quad-src: $(QUAD_SRC)/applied

# ============================================================================
# Function checks
# ============================================================================

# The locked bench with the final's and the metal revision's bench patches
# and eco/quad_bench.patch, on the four-lane RTL
test-quad-function: $(QUAD_SRC)/applied
	signoff run signoff/mie_quad.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_CI)/mie_quad

# ============================================================================
# Synthesis of the top
# ============================================================================

# The partitions are black boxes timed by the released partition's slow view.
QUAD_RTL        = $(QUAD_SRC)/rtl/mie_pkg.sv $(filter-out %/mie_pkg.sv,$(sort $(wildcard $(QUAD_SRC)/rtl/*.sv)))

$(QUAD_MIE)/synth/mie.v: $(call stamp,$(wildcard rtl/*.sv) eco/rtl.patch eco/metal_rtl.patch eco/quad_rtl.patch \
                           $(QUAD_SDC) tools/synth.tcl $(GFMUL)/views/mie_gfmul_ss.lib) | $(QUAD_SRC)/applied
	@mkdir -p $(@D)
	SYNTH_TOP=mie SYNTH_RTL="$(QUAD_RTL)" SYNTH_SDC=$(QUAD_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	SYNTH_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_BLACKBOX=mie_gfmul SYNTH_PARAMS="LANES=$(QUAD_LANES)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

mie_quad-synth: $(QUAD_MIE)/synth/mie.v
