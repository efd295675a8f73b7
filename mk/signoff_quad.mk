# ============================================================================
# signoff_quad.mk  Four-lane derivative's sign-off, checks and hand-off
# ============================================================================

# After quad.mk and signoff.mk, whose paths these targets use. The
# partition is the released layout and its run is the released one.

.PHONY: signoff-mie_quad flat-timing-quad own-checks-revision-quad cell-counts-quad power-report-quad \
        handoff-quad ci-flow-quad test-quad-early check-floorplan-quad

# ============================================================================
# Sign-off run
# ============================================================================

# The released partition's run comes first: the top's levels, power and
# drop checks read it.
signoff-mie_quad: $(QUAD_LAYOUT)/final/mie.gds
	signoff run signoff/mie_quad.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mie_quad

# ============================================================================
# Flat timing
# ============================================================================

# The derivative's run and the released partition's, in the base's
# constraints
flat-timing-quad: scripts/flat_timing.tcl
	$(call flat_timing,mie_quad)

# ============================================================================
# Own checks on the routed top
# ============================================================================

# The derivative keeps the base's edges and their order on an outline of its
# own, with core_clk placed anew for its clock structure.
QUAD_PIN_ORDER := ORDER_ONLY=1 MOVED=core_clk
QUAD_FILES     := LAST_TOP_NETLIST=$(QUAD_LAYOUT)/final/mie.v LAST_PARTITION_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  LAST_TOP_DEF=$(QUAD_LAYOUT)/final/mie.def LAST_PARTITION_DEF=$(GFMUL)/final/mie_gfmul.def \
                  XCHECK_TOP_NETLIST=$(QUAD_LAYOUT)/final/mie.v XCHECK_GFMUL_NETLIST=$(GFMUL)/final/mie_gfmul.v \
                  REVISION=quad OWN=$(BUILD)/own/quad XCHECK=$(BUILD)/xcheck/quad \
                  CLOCK_SIGNOFF=$(SIGNOFF_OUT)/mie_quad CHECKED_REVISION=quad PIN_ORDER_FLAGS="$(QUAD_PIN_ORDER)"

own-checks-revision-quad:
	@status=0; \
	for check in scan-shift vt-share utilization clock-report reset-xcheck-netlist pin-order-check cell-counts-quad; do \
	    $(MAKE) --no-print-directory $$check $(QUAD_FILES) || status=1; \
	done; \
	exit $$status

# Placed cells by class with the spare pool's share
cell-counts-quad: scripts/count_placed.py
	$(PYTHON) scripts/count_placed.py --label quad --top $(QUAD_LAYOUT)/final/mie.def --partition $(GFMUL)/final/mie_gfmul.def

# Clock power by stage and hold cells by class, from the top's sign-off run
power-report-quad:
	@$(MAKE) --no-print-directory power-report REVISION=quad

# ============================================================================
# Hand-off
# ============================================================================

handoff-quad:
	$(MAKE) --no-print-directory pin-order-check CHECKED_REVISION=quad PIN_ORDER_FLAGS="$(QUAD_PIN_ORDER)"
	@rm -f $(BUILD)/handoff/quad/SHA256SUMS
	$(MAKE) --no-print-directory handoff REVISION=quad

# ============================================================================
# Continuous integration
# ============================================================================

# The top through global placement on its own floorplan, and the checks of
# its constraints, macros and supplies in each mode
QUAD_EARLY_DEF := $(QUAD_LAYOUT)/global.def

$(MODES:%=$(QUAD_LAYOUT)/checks_%.ok): $(QUAD_LAYOUT)/checks_%.ok: \
        $(QUAD_LAYOUT)/global.odb flow/common/checks.tcl $(MIE_FLOW) constraints/mie_%.sdc
	@mkdir -p $(@D)/logs
	BUILD=$(QUAD) LEVEL=mie STAGE_INPUT=global MODE=$* $(LAYOUT) flow/common/checks.tcl \
	    > $(@D)/logs/checks_$*.log 2>&1 \
	    || { grep -E '^checks:|Error' $(@D)/logs/checks_$*.log; exit 1; }
	$(CHECK_LOG) $(@D)/logs/checks_$*.log
	touch $@

ci-flow-quad: $(MODES:%=$(QUAD_LAYOUT)/checks_%.ok)

# The top against its limits before routing, on its global placement
test-quad-early: $(QUAD_EARLY_DEF)
	signoff run signoff/mie_quad.toml -j $(THREADS) --early $(QUAD_EARLY_DEF) --out $(SIGNOFF_CI)/mie_quad.early

# The floorplan and scan targets on the top's global placement: its own
# outline as the specification fixes it, core_clk on the north edge, each
# data word under its lane, and the base's utilization of 44%
QUAD_OUTLINE   := 274.32 137.16

check-floorplan-quad: $(QUAD_EARLY_DEF) $(GFMUL)/place.odb $(GFMUL_EARLY_DEF) scripts/check_floorplan.tcl
	@mkdir -p $(QUAD_LAYOUT)/checks
	LEVEL=mie_gfmul DEF=$(GFMUL_EARLY_DEF) FIGURES=$(QUAD_LAYOUT)/checks/mie_gfmul.figures \
	    openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 0
	LEVEL=mie DEF=$(QUAD_EARLY_DEF) FIGURES=$(QUAD_LAYOUT)/checks/floorplan.figures OUTLINE="$(QUAD_OUTLINE)" \
	    CORE_CLK_EDGE=north WORD_REACH=2.5 BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef \
	    BLOCK_FIGURES=$(QUAD_LAYOUT)/checks/mie_gfmul.figures \
	    openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 0

# ============================================================================
# Layout picture
# ============================================================================

doc/images/mie_quad_route.png: $(QUAD_LAYOUT)/final/mie.def $(GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef $(IMAGE_RUN) > $(QUAD_LAYOUT)/logs/image_route.log 2>&1

# ============================================================================
# Paths by class before routing
# ============================================================================

# The top's netlist after its clock tree and hold repair, with the
# parasitics that its placement gives, beside the released partition's
# sign-off run, read by make path-classes in the base's constraints
QUAD_PLACED    := $(QUAD)/placed_paths

.PHONY: path-classes-quad-placed
path-classes-quad-placed: scripts/estimate_spef.tcl
	$(call require_files,$(QUAD_LAYOUT)/eco.def $(QUAD_LAYOUT)/eco.v,the derivative has no clock tree yet)
	@mkdir -p $(QUAD_PLACED)/layout $(QUAD_PLACED)/parasitics
	cp $(QUAD_LAYOUT)/eco.v $(QUAD_PLACED)/layout/final.v
	DEF=$(QUAD_LAYOUT)/eco.def SPEF=$(QUAD_PLACED)/parasitics/SS.spef BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef \
	    BLOCK_LIB=$(GFMUL)/views/mie_gfmul_ss.lib openroad -exit -no_splash scripts/estimate_spef.tcl \
	    > $(QUAD_PLACED)/spef.log 2>&1 || { tail -5 $(QUAD_PLACED)/spef.log; exit 1; }
	cp $(QUAD_PLACED)/parasitics/SS.spef $(QUAD_PLACED)/parasitics/FF.spef
	$(MAKE) --no-print-directory path-classes PATH_TOP=$(QUAD_PLACED) PATH_BLOCK=$(SIGNOFF_OUT)/mie_gfmul PATH_SDC=$(QUAD_SDC)
