# ============================================================================
# flow.mk  Synthesis and layout stages of both levels
# ============================================================================

include tools/tools.mk

FLOW_HOME      ?= /opt/orfs/flow
LANES          ?= 3
PLATFORM       := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM)/lib/NLDM
LEF_DIR        := $(PLATFORM)/lef

# Cells that synthesis and repair leave alone: DFFHQx4 has no scan twin,
# scan flops and clock gates come only by swap or by hand, and the xp and
# x1p cells crowd the pins.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF* DFFL* DHL* DLL*

export FLOW_HOME THREADS DONT_USE BUILD

# ============================================================================
# Content stamps
# ============================================================================

# Each input has a stamp that holds its SHA-256 and is rewritten only when
# the sum changes, so a stage is redone when an input's content changes and
# never for a new date alone.
stamp = $(patsubst %,$(BUILD)/stamps/%.sha256,$(1))

$(BUILD)/stamps/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PRECIOUS: $(BUILD)/stamps/%.sha256
.PHONY: FORCE
FORCE:

# One layout stage: the script of the level, its log, and a failure that
# shows the end of the log
define layout_stage
	@mkdir -p $(@D)/logs
	$(STAGE_ENV) $(LAYOUT) flow/$(LEVEL)/$(STAGE).tcl > $(@D)/logs/$(STAGE).log 2>&1 \
	    || { tail -30 $(@D)/logs/$(STAGE).log; exit 1; }
endef

# ============================================================================
# Libraries
# ============================================================================

CELL_LIBS      := $(foreach vt,L SL,\
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
CELL_LEFS      := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAMS          := fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64

# Common flow files that the stages source; the checks have their own rule.
COMMON_FLOW    := $(filter-out flow/common/checks.tcl,$(wildcard flow/common/*.tcl))
SRAM_LIBS      := $(SRAMS:%=$(LIB_DIR)/%.lib)
SRAM_LEFS      := $(SRAMS:%=$(LEF_DIR)/%.lef)
CELL_GDS       := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# The GDS merge
STREAM          = klayout -zz -r scripts/stream_gds.py

# ============================================================================
# mie_gfmul
# ============================================================================

GFMUL          := $(BUILD)/mie_gfmul
GFMUL_RTL      := rtl/mie_gfmul.sv rtl/mie_clock_gate.sv
GFMUL_SDC      := constraints/mie_gfmul_func.sdc
GFMUL_FLOW     := $(COMMON_FLOW) flow/mie_gfmul/setup.tcl
GFMUL_VIEWS    := $(GFMUL)/views/mie_gfmul.lef \
                  $(GFMUL)/views/mie_gfmul_ss.lib \
                  $(GFMUL)/views/mie_gfmul_tt.lib \
                  $(GFMUL)/views/mie_gfmul_ff.lib

$(GFMUL)/%: LEVEL := mie_gfmul

$(GFMUL)/synth/mie_gfmul.v: $(call stamp,$(GFMUL_RTL) $(GFMUL_SDC) tools/synth.tcl)
	@mkdir -p $(@D)
	SYNTH_TOP=mie_gfmul SYNTH_RTL="$(GFMUL_RTL)" SYNTH_SDC=$(GFMUL_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_LIBS="$(CELL_LIBS)" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_BLACKBOX= SYNTH_PARAMS= SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

$(GFMUL)/floorplan.odb: STAGE := floorplan
$(GFMUL)/floorplan.odb: $(call stamp,$(GFMUL)/synth/mie_gfmul.v $(GFMUL_SDC) $(GFMUL_FLOW) flow/mie_gfmul/floorplan.tcl)
	$(layout_stage)

$(GFMUL)/global.odb: STAGE := global
$(GFMUL)/global.odb: $(call stamp,$(GFMUL)/floorplan.odb $(GFMUL_SDC) $(GFMUL_FLOW) flow/mie_gfmul/global.tcl)
	$(layout_stage)

$(GFMUL)/place.odb: STAGE := place
$(GFMUL)/place.odb: $(call stamp,$(GFMUL)/global.odb $(GFMUL_SDC) $(GFMUL_FLOW) flow/mie_gfmul/place.tcl)
	$(layout_stage)

# The clock tree and the repair behind it see the slow and the fast corner;
# private, so that the stages before them, built on their behalf, keep the
# slow corner alone.
$(GFMUL)/clock.odb: STAGE := clock
$(GFMUL)/clock.odb: private export CORNERS := SS FF
$(GFMUL)/clock.odb: $(call stamp,$(GFMUL)/place.odb $(GFMUL_SDC) $(GFMUL_FLOW) flow/mie_gfmul/clock.tcl)
	$(layout_stage)

$(GFMUL)/eco.odb: STAGE := eco
$(GFMUL)/eco.odb: private export CORNERS := SS FF
$(GFMUL)/eco.odb: $(call stamp,$(GFMUL)/clock.odb $(GFMUL_SDC) $(GFMUL_FLOW) flow/mie_gfmul/eco.tcl)
	$(layout_stage)

$(GFMUL)/route.odb: STAGE := route
$(GFMUL)/route.odb: private export CORNERS := SS FF
$(GFMUL)/route.odb: $(call stamp,$(GFMUL)/eco.odb $(GFMUL_SDC) $(GFMUL_FLOW) flow/mie_gfmul/route.tcl)
	$(layout_stage)

$(GFMUL)/final/mie_gfmul.def: $(GFMUL)/route.odb

# The pin shapes are also drawn on the metal datatype, so that the top's
# wires, which end on them, meet metal in the deck.
$(GFMUL)/final/mie_gfmul.gds: $(call stamp,$(GFMUL)/final/mie_gfmul.def scripts/stream_gds.py)
	DEF=$(GFMUL)/final/mie_gfmul.def GDS=$@ TOP=mie_gfmul LEFS="$(CELL_LEFS)" \
	CELL_GDS="$(CELL_GDS)" PINS_AS_METAL=1 $(STREAM) > $(GFMUL)/logs/gds.log 2>&1 \
	    || { tail -20 $(GFMUL)/logs/gds.log; exit 1; }

# The views come from the routed block, each corner in a session of its own
# and from constraints without the port drivers, which the top supplies.
$(GFMUL)/views/view.sdc: $(call stamp,$(GFMUL_SDC))
	@mkdir -p $(@D)
	grep -v set_driving_cell $(GFMUL_SDC) > $@

GFMUL_LIBS     := $(filter %.lib,$(GFMUL_VIEWS))

$(GFMUL_LIBS): $(GFMUL)/views/mie_gfmul_%.lib: $(call stamp,$(GFMUL)/route.odb $(GFMUL)/views/view.sdc $(GFMUL_FLOW) flow/mie_gfmul/views.tcl)
	CORNERS=$$(echo $* | tr a-z A-Z) $(LAYOUT) flow/mie_gfmul/views.tcl > $(@D)/views_$*.log 2>&1 \
	    || { tail -30 $(@D)/views_$*.log; exit 1; }

$(GFMUL)/views/mie_gfmul.lef: $(GFMUL)/views/mie_gfmul_ss.lib

.PHONY: mie_gfmul-synth mie_gfmul-floorplan mie_gfmul-global mie_gfmul-place mie_gfmul-clock mie_gfmul-eco \
        mie_gfmul-route mie_gfmul-gds mie_gfmul-views
mie_gfmul-synth:     $(GFMUL)/synth/mie_gfmul.v
mie_gfmul-floorplan: $(GFMUL)/floorplan.odb
mie_gfmul-global:    $(GFMUL)/global.odb
mie_gfmul-place:     $(GFMUL)/place.odb
mie_gfmul-clock:     $(GFMUL)/clock.odb
mie_gfmul-eco:       $(GFMUL)/eco.odb
mie_gfmul-route:     $(GFMUL)/route.odb
mie_gfmul-gds:       $(GFMUL)/final/mie_gfmul.gds
mie_gfmul-views:     $(GFMUL_VIEWS)

# ============================================================================
# mie
# ============================================================================

MIE            := $(BUILD)/mie
MIE_RTL        := rtl/mie_pkg.sv $(filter-out rtl/mie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MIE_SDC        := constraints/mie_func.sdc
MIE_FLOW       := $(COMMON_FLOW) flow/mie/setup.tcl

$(MIE)/%: LEVEL := mie

# The partitions are black boxes timed by the placed block's slow view.
$(MIE)/synth/mie.v: $(call stamp,$(MIE_RTL) $(MIE_SDC) tools/synth.tcl $(GFMUL)/views/mie_gfmul_ss.lib)
	@mkdir -p $(@D)
	SYNTH_TOP=mie SYNTH_RTL="$(MIE_RTL)" SYNTH_SDC=$(MIE_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	SYNTH_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_BLACKBOX=mie_gfmul SYNTH_PARAMS="LANES=$(LANES)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

$(MIE)/floorplan.odb: STAGE := floorplan
$(MIE)/floorplan.odb: $(call stamp,$(MIE)/synth/mie.v $(MIE_SDC) $(MIE_FLOW) flow/mie/floorplan.tcl $(GFMUL_VIEWS))
	$(layout_stage)

$(MIE)/global.odb: STAGE := global
$(MIE)/global.odb: $(call stamp,$(MIE)/floorplan.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/global.tcl $(GFMUL)/synth/mie_gfmul.v)
	$(layout_stage)

$(MIE)/spares.odb: STAGE := spares
$(MIE)/spares.odb: $(call stamp,$(MIE)/global.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/spares.tcl)
	$(layout_stage)

$(MIE)/place.odb: STAGE := place
$(MIE)/place.odb: $(call stamp,$(MIE)/spares.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/place.tcl)
	$(layout_stage)

$(MIE)/clock.odb: STAGE := clock
$(MIE)/clock.odb: private export CORNERS := SS FF
$(MIE)/clock.odb: $(call stamp,$(MIE)/place.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/clock.tcl $(CLOCK_LAYERS_HOOK) $(GFMUL)/synth/mie_gfmul.v)
	$(layout_stage)

$(MIE)/eco.odb: STAGE := eco
$(MIE)/eco.odb: private export CORNERS := SS FF
$(MIE)/eco.odb: $(call stamp,$(MIE)/clock.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/eco.tcl)
	$(layout_stage)

# The port registers' window is 5% of the period around the mean of all
# core_clk registers. The routing stage delays the leaves of port registers
# that lead that mean by more than 4.5% on its own extraction, since the
# clock stage left pad registers up to 53 ps ahead of it (run r38). The
# share is an input of the routing stage: its file changes with it alone.
MIE_PORT_WINDOW := 0.045

$(MIE)/port_window: FORCE
	@mkdir -p $(@D)
	@echo $(MIE_PORT_WINDOW) | cmp -s - $@ || echo $(MIE_PORT_WINDOW) > $@

$(MIE)/route.odb: STAGE := route
$(MIE)/route.odb: private STAGE_ENV := PORT_WINDOW_SHARE=$(MIE_PORT_WINDOW) PORT_WINDOW_CENTRE=core_clk
$(MIE)/route.odb: private export CORNERS := SS FF
$(MIE)/route.odb: $(call stamp,$(MIE)/eco.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/route.tcl) $(MIE)/port_window
	$(layout_stage)

$(MIE)/final/mie.def: $(MIE)/route.odb

# The SRAMs have no layout in the kit and stay empty cells; the partition's
# GDS takes the place of its abstract.
$(MIE)/final/mie.gds: $(call stamp,$(MIE)/final/mie.def $(GFMUL)/final/mie_gfmul.gds scripts/stream_gds.py)
	DEF=$(MIE)/final/mie.def GDS=$@ TOP=mie LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(GFMUL)/views/mie_gfmul.lef" \
	CELL_GDS="$(CELL_GDS) $(GFMUL)/final/mie_gfmul.gds" $(STREAM) > $(MIE)/logs/gds.log 2>&1 \
	    || { tail -20 $(MIE)/logs/gds.log; exit 1; }

.PHONY: mie-synth mie-floorplan mie-global mie-spares mie-place mie-clock mie-eco mie-route mie-gds
mie-synth:           $(MIE)/synth/mie.v
mie-floorplan:       $(MIE)/floorplan.odb
mie-global:          $(MIE)/global.odb
mie-spares:          $(MIE)/spares.odb
mie-place:           $(MIE)/place.odb
mie-clock:           $(MIE)/clock.odb
mie-eco:             $(MIE)/eco.odb
mie-route:           $(MIE)/route.odb
mie-gds:             $(MIE)/final/mie.gds

# ============================================================================
# Trial synthesis for the lane count
# ============================================================================

TRIAL          := $(BUILD)/trial
COUNT_LEFS     := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(SRAMS:%=$(LEF_DIR)/%.lef)

$(TRIAL)/lanes3/mie.v $(TRIAL)/lanes4/mie.v: $(TRIAL)/lanes%/mie.v: \
        $(call stamp,$(MIE_RTL) $(MIE_SDC) tools/synth.tcl $(GFMUL)/views/mie_gfmul_ss.lib)
	@mkdir -p $(@D)
	SYNTH_TOP=mie SYNTH_RTL="$(MIE_RTL)" SYNTH_SDC=$(MIE_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	SYNTH_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_BLACKBOX=mie_gfmul SYNTH_PARAMS="LANES=$*" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

$(TRIAL)/counts.txt: $(TRIAL)/lanes3/mie.v $(TRIAL)/lanes4/mie.v $(GFMUL)/synth/mie_gfmul.v scripts/count_cells.tcl
	for lanes in 3 4; do \
	    echo "lanes $$lanes $$(tclsh scripts/count_cells.tcl $(TRIAL)/lanes$$lanes/mie.v $(GFMUL)/synth/mie_gfmul.v $(COUNT_LEFS))"; \
	done > $@

.PHONY: trial
trial: $(TRIAL)/counts.txt
	@cat $<

# ============================================================================
# Checks of a placed level
# ============================================================================

# Constraints of each mode, macros and supplies of the database, then the
# stage log for constraints that name nothing
MODES          := func shift

define run_checks
	@mkdir -p $(@D)/logs
	LEVEL=$(LEVEL) STAGE_INPUT=$(STAGE_INPUT) MODE=$* $(LAYOUT) flow/common/checks.tcl \
	    > $(@D)/logs/checks_$*.log 2>&1 \
	    || { grep -E '^checks:|Error' $(@D)/logs/checks_$*.log; exit 1; }
	$(CHECK_LOG) $(@D)/logs/checks_$*.log
	touch $@
endef

$(MODES:%=$(GFMUL)/checks_%.ok): STAGE_INPUT := place
$(MODES:%=$(GFMUL)/checks_%.ok): $(GFMUL)/checks_%.ok: \
        $(GFMUL)/place.odb flow/common/checks.tcl $(GFMUL_FLOW) constraints/mie_gfmul_%.sdc
	$(run_checks)

$(MODES:%=$(MIE)/checks_%.ok): STAGE_INPUT := global
$(MODES:%=$(MIE)/checks_%.ok): $(MIE)/checks_%.ok: \
        $(MIE)/global.odb flow/common/checks.tcl $(MIE_FLOW) constraints/mie_%.sdc
	$(run_checks)

# The floorplan and scan targets, on both levels' placed DEFs, so that the
# utilisation over all levels counts both at placement
GFMUL_EARLY_DEF := $(GFMUL)/place.def
MIE_EARLY_DEF   := $(MIE)/global.def

# Files that a stage writes beside its database, for targets that may be
# made before the stage when make runs several jobs
$(GFMUL)/place.def $(GFMUL)/place.v: $(GFMUL)/place.odb
$(MIE)/global.def: $(MIE)/global.odb
$(MIE)/place.def: $(MIE)/place.odb

.PHONY: check-floorplan
check-floorplan: $(GFMUL_EARLY_DEF) $(MIE_EARLY_DEF) scripts/check_floorplan.tcl
	@mkdir -p $(GFMUL)/checks $(MIE)/checks
	LEVEL=mie_gfmul DEF=$(GFMUL_EARLY_DEF) FIGURES=$(GFMUL)/checks/floorplan.figures \
	    openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 0
	LEVEL=mie DEF=$(MIE_EARLY_DEF) FIGURES=$(MIE)/checks/floorplan.figures \
	    BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef BLOCK_FIGURES=$(GFMUL)/checks/floorplan.figures \
	    openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 0

# ============================================================================
# Flow for continuous integration
# ============================================================================

# The partition through its clock tree and its views, the top through
# global placement, and the checks of both
.PHONY: ci-flow
ci-flow: $(GFMUL)/checks_func.ok $(GFMUL)/checks_shift.ok $(MIE)/checks_func.ok $(MIE)/checks_shift.ok

# ============================================================================
# Layout pictures
# ============================================================================

IMAGE_RUN       = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

doc/images/mie_gfmul_place.png: $(GFMUL)/place.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ $(IMAGE_RUN) > $(GFMUL)/logs/image.log 2>&1

doc/images/mie_floorplan.png: $(MIE)/floorplan.def $(GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef $(IMAGE_RUN) > $(MIE)/logs/image_floorplan.log 2>&1

doc/images/mie_place.png: $(MIE)/place.def $(GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef $(IMAGE_RUN) > $(MIE)/logs/image_place.log 2>&1

doc/images/mie_congestion.png: $(MIE)/place.def $(GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef CONGESTION=1 $(IMAGE_RUN) > $(MIE)/logs/image_congestion.log 2>&1

doc/images/mie_route.png: $(MIE)/final/mie.def $(GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef $(IMAGE_RUN) > $(MIE)/logs/image_route.log 2>&1

doc/images/mie_clock.png: $(MIE)/final/mie.def $(GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef CLOCK=1 SRAM_GATES=1 $(IMAGE_RUN) > $(MIE)/logs/image_clock.log 2>&1

# The spare clusters of the final revision, the start of the metal change
doc/images/mie_spares.png: $(BUILD)/final/mie/final/mie.def $(GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef SPARES=1 $(IMAGE_RUN) > $(BUILD)/final/mie/logs/image_spares.log 2>&1

.PHONY: images
images: doc/images/mie_gfmul_place.png doc/images/mie_floorplan.png doc/images/mie_place.png doc/images/mie_congestion.png \
        doc/images/mie_route.png doc/images/mie_clock.png doc/images/mie_spares.png
