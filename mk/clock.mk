# ============================================================================
# clock.mk  Clock tree diagnosis of the signed-off base top
# ============================================================================

# A build folder holding both levels' final files and the top's sign-off
# run; DIAG_BUILD=/var/cache/release-build points it at a release.
DIAG_BUILD             ?= $(BUILD)
DIAG_OUT               ?= $(BUILD)/diag
DIAG_THREADS           ?= 4
DIAG_TOP               := $(DIAG_BUILD)/mie/final
DIAG_PARTITION         := $(DIAG_BUILD)/mie_gfmul
DIAG_SIGNOFF           := $(DIAG_BUILD)/signoff

.PHONY: clock-diagnosis

# At SS and FF, one corner a session: the top as the sign-off reads it,
# then both levels flat for the partitions' own insertion
clock-diagnosis: scripts/clock_diagnosis.tcl constraints/mie_func.sdc
	$(call require_files,$(DIAG_TOP)/mie.def $(DIAG_TOP)/mie.v $(DIAG_PARTITION)/final/mie_gfmul.v \
	    $(DIAG_PARTITION)/views/mie_gfmul.lef $(DIAG_SIGNOFF)/mie/report.json \
	    $(DIAG_SIGNOFF)/mie/power/instances.tsv,no signed-off top in $(DIAG_BUILD))
	@mkdir -p $(DIAG_OUT)
	@status=0; \
	for corner in SS FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    CORNER=$$corner DEF=$(DIAG_TOP)/mie.def SPEF=$(DIAG_SIGNOFF)/mie/parasitics/$$corner.spef \
	    BLOCK_LEF=$(DIAG_PARTITION)/views/mie_gfmul.lef BLOCK_LIB=$(DIAG_PARTITION)/views/mie_gfmul_$$lower.lib \
	    REPORT_JSON=$(DIAG_SIGNOFF)/mie/report.json POWER_TSV=$(DIAG_SIGNOFF)/mie/power/instances.tsv \
	    OUT=$(DIAG_OUT) \
	        openroad -threads $(DIAG_THREADS) -exit -no_splash scripts/clock_diagnosis.tcl \
	        > $(DIAG_OUT)/$$corner.log 2>&1; \
	    grep -v -E '^\[(INFO|WARNING)' $(DIAG_OUT)/$$corner.log; \
	    grep -q "^clock_diagnosis: $$corner passed" $(DIAG_OUT)/$$corner.log || status=1; \
	    CORNER=$$corner TOP_NETLIST=$(DIAG_TOP)/mie.v BLOCK_NETLIST=$(DIAG_PARTITION)/final/mie_gfmul.v \
	    TOP_SPEF=$(DIAG_SIGNOFF)/mie/parasitics/$$corner.spef \
	    BLOCK_SPEF=$(DIAG_SIGNOFF)/mie_gfmul/parasitics/$$corner.spef \
	        sta -no_splash -exit scripts/clock_diagnosis.tcl > $(DIAG_OUT)/$${corner}_flat.log 2>&1; \
	    grep -E '^(clock_diagnosis|FIGURE|FAIL|  )' $(DIAG_OUT)/$${corner}_flat.log; \
	    grep -q "^clock_diagnosis: $$corner flat passed" $(DIAG_OUT)/$${corner}_flat.log || status=1; \
	done; \
	exit $$status
