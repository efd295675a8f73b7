# ============================================================================
# speed_signoff.mk  Speed grade sign-off, own checks, hand-off and CI
# ============================================================================

# After speed_grade.mk, whose FAST_* paths these targets use. The partition
# is the released layout with wider M8 straps, in $(FAST_GFMUL).

.PHONY: signoff-mie_gfmul_fast signoff-mie_fast flat-timing-fast own-checks-revision-fast power-report-fast \
        handoff-fast ci-flow-fast test-fast-early check-floorplan-fast

# ============================================================================
# Sign-off runs
# ============================================================================

# The partition's layout and views, judged at 0.833 ns. It comes before the
# top, whose levels, power and drop checks read this run.
signoff-mie_gfmul_fast: $(FAST_GFMUL)/final/mie_gfmul.gds $(FAST_GFMUL_VIEWS)
	signoff run signoff/mie_gfmul_fast.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mie_gfmul_fast

# The speed grade's top, held to the base's closed floorplan by its start
signoff-mie_fast: $(FAST_LAYOUT)/final/mie.gds $(FINAL_START)
	signoff run signoff/mie_fast.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mie_fast

# ============================================================================
# Flat timing
# ============================================================================

# Both levels' sign-off runs at 0.833 ns, in the speed grade's constraints
flat-timing-fast: scripts/flat_timing.tcl
	$(call flat_timing,mie_fast,mie_gfmul_fast,mie_fast)

# ============================================================================
# Own checks on the routed top
# ============================================================================

# The clock report reads both levels' sign-off runs at the new period.
FAST_FILES     := LAST_TOP_NETLIST=$(FAST_LAYOUT)/final/mie.v LAST_PARTITION_NETLIST=$(FAST_GFMUL)/final/mie_gfmul.v \
                  LAST_TOP_DEF=$(FAST_LAYOUT)/final/mie.def LAST_PARTITION_DEF=$(FAST_GFMUL)/final/mie_gfmul.def \
                  PARTITION_LEF=$(FAST_GFMUL)/views/mie_gfmul.lef PARTITION_LIB=$(FAST_GFMUL)/views/mie_gfmul_ss.lib \
                  XCHECK_TOP_NETLIST=$(FAST_LAYOUT)/final/mie.v XCHECK_GFMUL_NETLIST=$(FAST_GFMUL)/final/mie_gfmul.v \
                  REVISION=fast OWN=$(BUILD)/own/fast XCHECK=$(BUILD)/xcheck/fast \
                  CLOCK_SIGNOFF=$(SIGNOFF_OUT)/mie_fast CLOCK_BLOCK_SIGNOFF=$(SIGNOFF_OUT)/mie_gfmul_fast \
                  CLOCK_PERIOD_PS=833.0 CHECKED_REVISION=fast

own-checks-revision-fast:
	@status=0; \
	for check in scan-shift vt-share utilization clock-report reset-xcheck-netlist pin-order-check; do \
	    $(MAKE) --no-print-directory $$check $(FAST_FILES) || status=1; \
	done; \
	exit $$status

# Clock power by stage and hold cells by class, from the top's sign-off run
power-report-fast:
	@$(MAKE) --no-print-directory power-report REVISION=fast

# ============================================================================
# Hand-off
# ============================================================================

# The speed grade keeps the base's pins, so its hand-off waits on the
# comparison. Its partition is the speed grade's, with that partition's run
# at 0.833 ns beside it.
handoff-fast:
	$(MAKE) --no-print-directory pin-order-check CHECKED_REVISION=fast
	@rm -f $(BUILD)/handoff/fast/SHA256SUMS
	$(MAKE) --no-print-directory handoff REVISION=fast PARTITION_RUN=mie_gfmul_fast HANDOFF_SDC_STEM=mie_fast \
	    HANDOFF_PARTITION=$(FAST_GFMUL) HANDOFF_ROOT=$(FAST)

# ============================================================================
# Continuous integration
# ============================================================================

# The top through global placement from the base's start, and the checks of
# its constraints, macros and supplies in each mode
FAST_EARLY_DEF := $(FAST_LAYOUT)/global.def

$(FAST_EARLY_DEF): $(FAST_LAYOUT)/global.odb

$(MODES:%=$(FAST_LAYOUT)/checks_%.ok): $(FAST_LAYOUT)/checks_%.ok: \
        $(FAST_LAYOUT)/global.odb flow/common/checks.tcl $(MIE_FLOW) constraints/mie_fast_%.sdc
	@mkdir -p $(@D)/logs
	BUILD=$(FAST) SDC_STEM=mie_fast LEVEL=mie STAGE_INPUT=global MODE=$* $(LAYOUT) flow/common/checks.tcl \
	    > $(@D)/logs/checks_$*.log 2>&1 \
	    || { grep -E '^checks:|Error' $(@D)/logs/checks_$*.log; exit 1; }
	$(CHECK_LOG) $(@D)/logs/checks_$*.log
	touch $@

ci-flow-fast: $(MODES:%=$(FAST_LAYOUT)/checks_%.ok)

# Both levels of the speed grade against their limits before routing: the
# top on its global placement, the partition on its placed DEF
test-fast-early: $(FAST_EARLY_DEF) $(GFMUL)/place.odb $(GFMUL_EARLY_DEF)
	signoff run signoff/mie_gfmul_fast.toml -j $(THREADS) --early $(GFMUL_EARLY_DEF) --out $(SIGNOFF_CI)/mie_gfmul_fast.early
	signoff run signoff/mie_fast.toml -j $(THREADS) --early $(FAST_EARLY_DEF) --out $(SIGNOFF_CI)/mie_fast.early

# The floorplan and scan targets on the top's global placement, with the
# utilization bound of a top on the base's outline
check-floorplan-fast: $(FAST_EARLY_DEF) $(GFMUL)/place.odb $(GFMUL_EARLY_DEF) scripts/check_floorplan.tcl
	@mkdir -p $(FAST_LAYOUT)/checks
	LEVEL=mie_gfmul DEF=$(GFMUL_EARLY_DEF) FIGURES=$(FAST_LAYOUT)/checks/mie_gfmul.figures \
	    openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 0
	LEVEL=mie DEF=$(FAST_EARLY_DEF) FIGURES=$(FAST_LAYOUT)/checks/floorplan.figures UTILIZATION_BOUND=48 \
	    BLOCK_LEF=$(FAST_GFMUL)/views/mie_gfmul.lef BLOCK_FIGURES=$(FAST_LAYOUT)/checks/mie_gfmul.figures \
	    openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 0
