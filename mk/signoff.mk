# ============================================================================
# signoff.mk  Both levels to GDS, their sign-off and own checks
# ============================================================================

SIGNOFF_OUT    := $(BUILD)/signoff
FLAT           := $(BUILD)/flat
FLAT_MODES     := func shift
FLAT_CORNERS   := SS TT FF
# --record for a release run, which writes its figures to runs/signoff.csv
SIGNOFF_FLAGS  ?=

.PHONY: signoff signoff-mie_gfmul signoff-mie signoff-mie_final signoff-mie_metal flat-timing flat-timing-final \
        flat-timing-metal own-checks-final own-checks-revision-final own-checks-revision-metal \
        power-report-base power-report-final power-report-metal drc-sample

# ============================================================================
# Sign-off runs
# ============================================================================

# The partition comes first: the top's levels check reads its run.
signoff-mie_gfmul: $(GFMUL)/final/mie_gfmul.gds $(GFMUL_VIEWS)
	signoff run signoff/mie_gfmul.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mie_gfmul

signoff-mie: $(MIE)/final/mie.gds
	signoff run signoff/mie.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mie

# The final revision, held to the base's closed floorplan by its start
signoff-mie_final: $(FINAL_LAYOUT)/final/mie.gds $(FINAL_START)
	signoff run signoff/mie_final.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mie_final

# The metal revision, held to the final's routed top by its start
signoff-mie_metal: $(METAL_LAYOUT)/final/mie.gds
	signoff run signoff/mie_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mie_metal

# ============================================================================
# Flat timing
# ============================================================================

# Both levels' final netlists with the parasitics that their sign-off runs
# extracted, each mode at each corner
# $(1) the top's run (mie, mie_final, mie_metal or mie_fast), $(2) the
# partition's run (mie_gfmul when empty), $(3) the stem of the constraints
# (mie when empty)
define flat_timing
	$(call require_files,$(SIGNOFF_OUT)/$(1)/layout/final.v $(SIGNOFF_OUT)/$(or $(2),mie_gfmul)/layout/final.v,\
	    no sign-off run of both levels yet)
	@mkdir -p $(FLAT)/$(1)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        MODE=$$mode CORNER=$$corner TOP_SIGNOFF=$(SIGNOFF_OUT)/$(1) BLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(or $(2),mie_gfmul) \
	        SDC_STEM=$(or $(3),mie) sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$(1)/$${mode}_$$corner.log 2>&1; \
	        grep -E '^(flat_timing|FIGURE|FAIL|Error)' $(FLAT)/$(1)/$${mode}_$$corner.log; \
	        grep -q "^flat_timing: $$mode $$corner passed" $(FLAT)/$(1)/$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status
endef

flat-timing: scripts/flat_timing.tcl
	$(call flat_timing,mie)

flat-timing-final: scripts/flat_timing.tcl
	$(call flat_timing,mie_final)

flat-timing-metal: scripts/flat_timing.tcl
	$(call flat_timing,mie_metal)

# ============================================================================
# Own checks on the routed levels
# ============================================================================

FINAL_FILES    := LAST_TOP_NETLIST=$(MIE)/final/mie.v LAST_PARTITION_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  LAST_TOP_DEF=$(MIE)/final/mie.def LAST_PARTITION_DEF=$(GFMUL)/final/mie_gfmul.def \
                  XCHECK_TOP_NETLIST=$(MIE)/final/mie.v XCHECK_GFMUL_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  CLOCK_SIGNOFF=$(SIGNOFF_OUT)/mie

own-checks-final:
	@status=0; \
	for check in scan-shift vt-share utilization clock-report reset-xcheck-netlist; do \
	    $(MAKE) --no-print-directory $$check $(FINAL_FILES) || status=1; \
	done; \
	exit $$status

# The same on the final revision's routed top, in folders of its own
REVISION_FILES := LAST_TOP_NETLIST=$(FINAL_LAYOUT)/final/mie.v LAST_PARTITION_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  LAST_TOP_DEF=$(FINAL_LAYOUT)/final/mie.def LAST_PARTITION_DEF=$(GFMUL)/final/mie_gfmul.def \
                  XCHECK_TOP_NETLIST=$(FINAL_LAYOUT)/final/mie.v XCHECK_GFMUL_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  REVISION=final OWN=$(BUILD)/own/final XCHECK=$(BUILD)/xcheck/final \
                  CLOCK_SIGNOFF=$(SIGNOFF_OUT)/mie_final

own-checks-revision-final:
	@status=0; \
	for check in scan-shift vt-share utilization clock-report reset-xcheck-netlist; do \
	    $(MAKE) --no-print-directory $$check $(REVISION_FILES) || status=1; \
	done; \
	exit $$status

# The same on the metal revision's routed top
METAL_FILES    := LAST_TOP_NETLIST=$(METAL_LAYOUT)/final/mie.v LAST_PARTITION_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  LAST_TOP_DEF=$(METAL_LAYOUT)/final/mie.def LAST_PARTITION_DEF=$(GFMUL)/final/mie_gfmul.def \
                  XCHECK_TOP_NETLIST=$(METAL_LAYOUT)/final/mie.v XCHECK_GFMUL_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  REVISION=metal OWN=$(BUILD)/own/metal XCHECK=$(BUILD)/xcheck/metal \
                  CLOCK_SIGNOFF=$(SIGNOFF_OUT)/mie_metal

own-checks-revision-metal:
	@status=0; \
	for check in scan-shift vt-share utilization clock-report reset-xcheck-netlist; do \
	    $(MAKE) --no-print-directory $$check $(METAL_FILES) || status=1; \
	done; \
	exit $$status

# Clock power by stage and hold cells by class of each revision, from its
# sign-off run's power table
power-report-base power-report-final power-report-metal: power-report-%:
	@$(MAKE) --no-print-directory power-report REVISION=$*

# The sign-off's DRC of the top reads a sample of the die's windows. Other
# draws of the sample on a revision's signed-off GDS, and the windows that
# the sign-off run and the draws covered together
DRC_SEEDS      ?= 1 2
DRC_SAMPLES    := $(BUILD)/signoff-drc

drc-sample: scripts/drc_windows.py
	@case "$(REVISION)" in base|final|metal|fast|quad|compact) ;; *) echo "$@: no revision $(REVISION) (base, final, metal, fast, quad or compact)"; exit 1;; esac
	$(call require_files,$(SIGNOFF_OUT)/$(POWER_LEVEL)/report.json,no sign-off run of $(POWER_LEVEL))
	@mkdir -p $(DRC_SAMPLES)
	@status=0; runs=$(SIGNOFF_OUT)/$(POWER_LEVEL); \
	for seed in $(DRC_SEEDS); do \
	    out=$(DRC_SAMPLES)/$(POWER_LEVEL)-seed$$seed; \
	    signoff run $(POWER_CONFIG) -j $(THREADS) --only drc --seed $$seed --out $$out > $$out.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|ERROR) +drc|^SIGNOFF' $$out.log; \
	    runs="$$runs $$out"; \
	done; \
	$(PYTHON) scripts/drc_windows.py $$runs > $(DRC_SAMPLES)/$(POWER_LEVEL)-windows.txt 2>&1 || status=1; \
	grep -v '^  ' $(DRC_SAMPLES)/$(POWER_LEVEL)-windows.txt; \
	exit $$status

# ============================================================================
# Everything
# ============================================================================

# Every level from its sources to GDS (stages whose inputs are unchanged are
# kept), the base, the final revision on its floorplan and the metal
# revision on the final's routed top, their sign-off runs, flat timing, the
# own checks, the record of the metal change and the hand-off views, then
# the same for the speed grade from the base's start and for the four-lane
# and compact derivatives on their own floorplans. Each step runs even
# when an earlier one fails, and the target fails if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory mie_gfmul-gds mie_gfmul-views mie-gds || status=1; \
	for step in signoff-mie_gfmul signoff-mie flat-timing own-checks-final power-report-base mie_final-gds \
	            signoff-mie_final flat-timing-final own-checks-revision-final power-report-final mie_metal-gds \
	            metal-reach-check metal-derive-check metal-derive-determinism signoff-mie_metal flat-timing-metal own-checks-revision-metal \
	            power-report-metal mie_metal-record handoff-base handoff-final handoff-metal \
	            mie_fast-gds signoff-mie_gfmul_fast signoff-mie_fast flat-timing-fast own-checks-revision-fast \
	            power-report-fast handoff-fast mie_quad-gds signoff-mie_quad flat-timing-quad own-checks-revision-quad \
	            power-report-quad handoff-quad mie_compact-gds signoff-mie_compact flat-timing-compact \
	            own-checks-revision-compact power-report-compact handoff-compact; do \
	    $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status
