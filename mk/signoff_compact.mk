# ============================================================================
# signoff_compact.mk  Compact derivative's sign-off, checks and hand-off
# ============================================================================

# After mie_compact.mk and signoff.mk, whose paths these targets use. The
# partition is the released layout and its run is the released one.

.PHONY: signoff-mie_compact flat-timing-compact own-checks-revision-compact cell-counts-compact \
        power-report-compact handoff-compact ci-flow-compact test-compact-early check-floorplan-compact

# ============================================================================
# Sign-off run
# ============================================================================

signoff-mie_compact: $(COMPACT_LAYOUT)/final/mie.gds
	signoff run signoff/mie_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mie_compact

# ============================================================================
# Flat timing
# ============================================================================

flat-timing-compact: scripts/flat_timing.tcl
	$(call flat_timing,mie_compact)

# ============================================================================
# Own checks on the routed top
# ============================================================================

# The derivative keeps the base's edges and their order on an outline of its
# own, with core_clk placed anew on the south edge for its clock structure.
COMPACT_PIN_ORDER := ORDER_ONLY=1 MOVED=core_clk
COMPACT_FILES     := LAST_TOP_NETLIST=$(COMPACT_LAYOUT)/final/mie.v LAST_PARTITION_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                     LAST_TOP_DEF=$(COMPACT_LAYOUT)/final/mie.def LAST_PARTITION_DEF=$(GFMUL)/final/mie_gfmul.def \
                     XCHECK_TOP_NETLIST=$(COMPACT_LAYOUT)/final/mie.v XCHECK_GFMUL_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                     REVISION=compact OWN=$(BUILD)/own/compact XCHECK=$(BUILD)/xcheck/compact \
                     CLOCK_SIGNOFF=$(SIGNOFF_OUT)/mie_compact CHECKED_REVISION=compact \
                     PIN_ORDER_FLAGS="$(COMPACT_PIN_ORDER)"

own-checks-revision-compact:
	@status=0; \
	for check in scan-shift vt-share utilization clock-report reset-xcheck-netlist pin-order-check cell-counts-compact; do \
	    $(MAKE) --no-print-directory $$check $(COMPACT_FILES) || status=1; \
	done; \
	exit $$status

# Placed cells by class with the spare pool's share
cell-counts-compact: scripts/count_placed.py
	$(PYTHON) scripts/count_placed.py --label compact --top $(COMPACT_LAYOUT)/final/mie.def \
	    --partition $(GFMUL)/final/mie_gfmul.def

# Clock power by stage and hold cells by class, from the top's sign-off run
power-report-compact:
	@$(MAKE) --no-print-directory power-report REVISION=compact

# ============================================================================
# Hand-off
# ============================================================================

handoff-compact:
	$(MAKE) --no-print-directory pin-order-check CHECKED_REVISION=compact PIN_ORDER_FLAGS="$(COMPACT_PIN_ORDER)"
	@rm -f $(BUILD)/handoff/compact/SHA256SUMS
	$(MAKE) --no-print-directory handoff REVISION=compact

# ============================================================================
# Continuous integration
# ============================================================================

# The top through global placement on its own floorplan, and the checks of
# its constraints, macros and supplies in each mode
COMPACT_EARLY_DEF := $(COMPACT_LAYOUT)/global.def

$(MODES:%=$(COMPACT_LAYOUT)/checks_%.ok): $(COMPACT_LAYOUT)/checks_%.ok: \
        $(COMPACT_LAYOUT)/global.odb flow/common/checks.tcl $(MIE_FLOW) constraints/mie_%.sdc
	@mkdir -p $(@D)/logs
	BUILD=$(COMPACT) LEVEL=mie STAGE_INPUT=global MODE=$* $(LAYOUT) flow/common/checks.tcl \
	    > $(@D)/logs/checks_$*.log 2>&1 \
	    || { grep -E '^checks:|Error' $(@D)/logs/checks_$*.log; exit 1; }
	$(CHECK_LOG) $(@D)/logs/checks_$*.log
	touch $@

ci-flow-compact: $(MODES:%=$(COMPACT_LAYOUT)/checks_%.ok)

# The top against its limits before routing, on its global placement
test-compact-early: $(COMPACT_EARLY_DEF)
	signoff run signoff/mie_compact.toml -j $(THREADS) --early $(COMPACT_EARLY_DEF) --out $(SIGNOFF_CI)/mie_compact.early

# The floorplan and scan targets on the top's global placement: its own
# outline as the specification fixes it, core_clk on the south edge, and at
# most the 56% that the metal revision's routed area gives on this outline
COMPACT_OUTLINE   := 233.28 116.64

check-floorplan-compact: $(COMPACT_EARLY_DEF) $(GFMUL)/place.odb $(GFMUL_EARLY_DEF) scripts/check_floorplan.tcl
	@mkdir -p $(COMPACT_LAYOUT)/checks
	LEVEL=mie_gfmul DEF=$(GFMUL_EARLY_DEF) FIGURES=$(COMPACT_LAYOUT)/checks/mie_gfmul.figures \
	    openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 0
	LEVEL=mie DEF=$(COMPACT_EARLY_DEF) FIGURES=$(COMPACT_LAYOUT)/checks/floorplan.figures OUTLINE="$(COMPACT_OUTLINE)" \
	    CORE_CLK_EDGE=south UTILIZATION_BOUND=56 BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef \
	    BLOCK_FIGURES=$(COMPACT_LAYOUT)/checks/mie_gfmul.figures \
	    openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 0

# ============================================================================
# Layout picture
# ============================================================================

doc/images/mie_compact_route.png: $(COMPACT_LAYOUT)/final/mie.def $(GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef $(IMAGE_RUN) > $(COMPACT_LAYOUT)/logs/image_route.log 2>&1

# ============================================================================
# Paths by class before routing
# ============================================================================

# The top's netlist after its clock tree and hold repair, with the
# parasitics that its placement gives, beside the released partition's
# sign-off run, read by make path-classes in the base's constraints
COMPACT_PLACED    := $(COMPACT)/placed_paths

.PHONY: path-classes-compact-placed
path-classes-compact-placed: scripts/estimate_spef.tcl
	$(call require_files,$(COMPACT_LAYOUT)/eco.def $(COMPACT_LAYOUT)/eco.v,the derivative has no clock tree yet)
	@mkdir -p $(COMPACT_PLACED)/layout $(COMPACT_PLACED)/parasitics
	cp $(COMPACT_LAYOUT)/eco.v $(COMPACT_PLACED)/layout/final.v
	DEF=$(COMPACT_LAYOUT)/eco.def SPEF=$(COMPACT_PLACED)/parasitics/SS.spef BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef \
	    BLOCK_LIB=$(GFMUL)/views/mie_gfmul_ss.lib openroad -exit -no_splash scripts/estimate_spef.tcl \
	    > $(COMPACT_PLACED)/spef.log 2>&1 || { tail -5 $(COMPACT_PLACED)/spef.log; exit 1; }
	cp $(COMPACT_PLACED)/parasitics/SS.spef $(COMPACT_PLACED)/parasitics/FF.spef
	$(MAKE) --no-print-directory path-classes PATH_TOP=$(COMPACT_PLACED) PATH_BLOCK=$(SIGNOFF_OUT)/mie_gfmul \
	    PATH_SDC=$(COMPACT_SDC)
