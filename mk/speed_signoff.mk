# ============================================================================
# speed_signoff.mk  Speed grade sign-off, own checks and hand-off
# ============================================================================

# After speed_grade.mk, whose FAST_* paths these targets use. The partition
# is the released layout, so its files are those of mk/flow.mk.

.PHONY: signoff-mie_gfmul_fast signoff-mie_fast flat-timing-fast own-checks-revision-fast power-report-fast \
        handoff-fast

# ============================================================================
# Sign-off runs
# ============================================================================

# The released partition's layout and views, judged at 0.833 ns. It comes
# before the top, whose levels check reads this run.
signoff-mie_gfmul_fast: $(GFMUL)/final/mie_gfmul.gds $(GFMUL_VIEWS)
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
FAST_FILES     := LAST_TOP_NETLIST=$(FAST_LAYOUT)/final/mie.v LAST_PARTITION_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  LAST_TOP_DEF=$(FAST_LAYOUT)/final/mie.def LAST_PARTITION_DEF=$(GFMUL)/final/mie_gfmul.def \
                  XCHECK_TOP_NETLIST=$(FAST_LAYOUT)/final/mie.v XCHECK_GFMUL_NETLIST=$(GFMUL)/final/mie_gfmul.v \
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
# comparison. Its partition views are the released layout's, with the
# partition's run at 0.833 ns beside them.
handoff-fast:
	$(MAKE) --no-print-directory pin-order-check CHECKED_REVISION=fast
	@rm -f $(BUILD)/handoff/fast/SHA256SUMS
	$(MAKE) --no-print-directory handoff REVISION=fast PARTITION_RUN=mie_gfmul_fast HANDOFF_SDC_STEM=mie_fast
