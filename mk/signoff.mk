# ============================================================================
# signoff.mk  Both levels to GDS, their sign-off and own checks
# ============================================================================

SIGNOFF_OUT    := $(BUILD)/signoff
FLAT           := $(BUILD)/flat
FLAT_MODES     := func shift
FLAT_CORNERS   := SS TT FF

.PHONY: signoff signoff-mie_gfmul signoff-mie flat-timing own-checks-final

# ============================================================================
# Sign-off runs
# ============================================================================

# The partition comes first: the top's levels check reads its run.
signoff-mie_gfmul: $(GFMUL)/final/mie_gfmul.gds $(GFMUL_VIEWS)
	signoff run signoff/mie_gfmul.toml -j $(THREADS) --out $(SIGNOFF_OUT)/mie_gfmul

signoff-mie: $(MIE)/final/mie.gds
	signoff run signoff/mie.toml -j $(THREADS) --out $(SIGNOFF_OUT)/mie

# ============================================================================
# Flat timing
# ============================================================================

# Both levels' final netlists with the parasitics that their sign-off runs
# extracted, each mode at each corner
flat-timing: scripts/flat_timing.tcl
	$(call require_files,$(SIGNOFF_OUT)/mie/layout/final.v $(SIGNOFF_OUT)/mie_gfmul/layout/final.v,\
	    no sign-off run of both levels yet)
	@mkdir -p $(FLAT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        MODE=$$mode CORNER=$$corner TOP_SIGNOFF=$(SIGNOFF_OUT)/mie BLOCK_SIGNOFF=$(SIGNOFF_OUT)/mie_gfmul \
	            sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1; \
	        grep -E '^(flat_timing|FIGURE|FAIL|Error)' $(FLAT)/$${mode}_$$corner.log; \
	        grep -q "^flat_timing: $$mode $$corner passed" $(FLAT)/$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

# ============================================================================
# Own checks on the routed levels
# ============================================================================

FINAL_FILES    := LAST_TOP_NETLIST=$(MIE)/final/mie.v LAST_PARTITION_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  LAST_TOP_DEF=$(MIE)/final/mie.def LAST_PARTITION_DEF=$(GFMUL)/final/mie_gfmul.def \
                  XCHECK_TOP_NETLIST=$(MIE)/final/mie.v XCHECK_GFMUL_NETLIST=$(GFMUL)/final/mie_gfmul.v

own-checks-final:
	@status=0; \
	for check in scan-shift vt-share utilization clock-report reset-xcheck-netlist; do \
	    $(MAKE) --no-print-directory $$check $(FINAL_FILES) || status=1; \
	done; \
	exit $$status

# ============================================================================
# Everything
# ============================================================================

# Every level from its sources to GDS (stages whose inputs are unchanged are
# kept), both sign-off runs, flat timing and the own checks. Each step runs
# even when an earlier one fails, and the target fails if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory mie_gfmul-gds mie_gfmul-views mie-gds || status=1; \
	for step in signoff-mie_gfmul signoff-mie flat-timing own-checks-final; do \
	    $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status
