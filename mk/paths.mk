# ============================================================================
# paths.mk  Flat timing paths read by class of endpoint
# ============================================================================

# Sign-off runs of the top and of its partition, and the top's constraints;
# the speed grade's by default
PATH_TOP       ?= $(SIGNOFF_OUT)/mie_fast
PATH_BLOCK     ?= $(SIGNOFF_OUT)/mie_gfmul_fast
PATH_SDC       ?= constraints/mie_fast_func.sdc
PATH_THREADS   ?= 2
PATH_CLASSES   := $(BUILD)/paths/$(notdir $(PATH_TOP))
PATH_INPUTS     = $(PATH_SDC) $(foreach level,$(PATH_TOP) $(PATH_BLOCK),$(level)/layout/final.v \
                      $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)

.PHONY: path-classes

# Setup at SS and hold at FF, each in its own session. A session fails on a
# missing file, a tool error or a class that matches no endpoint, and a
# session that stops before its last line fails too.
path-classes: scripts/path_classes.tcl
	$(call require_files,$(PATH_INPUTS),set PATH_TOP PATH_BLOCK and PATH_SDC)
	@mkdir -p $(PATH_CLASSES)
	@status=0; \
	for corner in SS FF; do \
	    log=$(PATH_CLASSES)/$$corner.log; \
	    CORNER=$$corner TOP_SIGNOFF=$(PATH_TOP) BLOCK_SIGNOFF=$(PATH_BLOCK) SDC=$(PATH_SDC) THREADS=$(PATH_THREADS) \
	        sta -no_splash -exit scripts/path_classes.tcl > $$log 2>&1 || status=1; \
	    grep -E '^Error' $$log && status=1; \
	    sed -n '/^path_classes: /,$$p' $$log | grep -v '^Warning'; \
	    grep -q "^path_classes: $$corner .* done in" $$log \
	        || { echo "path-classes: $$corner did not finish, see $$log"; status=1; }; \
	done; \
	exit $$status
