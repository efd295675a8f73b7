# ============================================================================
# mie_compact.mk  Layout of the compact derivative
# ============================================================================

# The compact derivative carries the metal revision's function with three
# lanes on an outline of 80% of the base's. Its netlist is the metal
# revision's full synthesis, which is also the reference of that revision's
# equivalence check; its partition is the released mie_gfmul layout, placed
# four times, and its constraints are the base's.

COMPACT        := $(BUILD)/compact
COMPACT_SDC    := constraints/mie_func.sdc
COMPACT_LAYOUT := $(COMPACT)/mie

# Clock and hold settings of the derivative's layout, derived in the
# specification's compact clock structure section: the early registers'
# lead on the registers' mean (ps), the port-register band kept on the
# extracted wires (share of the period), the last hold repair's margin (ps)
COMPACT_EARLY_LEAD  := 30.0
COMPACT_PORT_WINDOW := 0.045
COMPACT_HOLD_MARGIN := 2.5
# The SRAM clock pins' lower edge on the routing stage's extraction (ps): the
# sign-off's extraction of the first full pass read a map SRAM's pin 4.7 ps
# below this stage's 39.7 ps, against the window's 35 ps.
COMPACT_SRAM_LOW    := 41.0

# ============================================================================
# Layout on the derivative's own floorplan
# ============================================================================

# The top's stage scripts run with the build root $(COMPACT), so they read
# and write $(COMPACT)/mie; its partitions are the released ones, reached
# through a link. Only the floorplan stage is its own.
define compact_stage
	@mkdir -p $(@D)/logs
	$(STAGE_ENV) BUILD=$(COMPACT) $(LAYOUT) $(STAGE_SCRIPT) > $(@D)/logs/$(STAGE).log 2>&1 \
	    || { tail -30 $(@D)/logs/$(STAGE).log; exit 1; }
endef

$(COMPACT)/mie_gfmul:
	@mkdir -p $(@D)
	ln -sfn ../mie_gfmul $@

$(COMPACT_LAYOUT)/synth/mie.v: $(call stamp,$(METAL_MIE)/synth/mie.v)
	@mkdir -p $(@D)
	cp $(METAL_MIE)/synth/mie.v $@

$(COMPACT_LAYOUT)/floorplan.odb: STAGE := floorplan
$(COMPACT_LAYOUT)/floorplan.odb: STAGE_SCRIPT := flow/mie_compact/floorplan.tcl
$(COMPACT_LAYOUT)/floorplan.odb: $(call stamp,$(COMPACT_LAYOUT)/synth/mie.v $(COMPACT_SDC) $(MIE_FLOW) \
                                    flow/mie_compact/floorplan.tcl $(GFMUL_VIEWS)) | $(COMPACT)/mie_gfmul
	$(compact_stage)

$(COMPACT_LAYOUT)/global.odb: STAGE := global
$(COMPACT_LAYOUT)/global.odb: STAGE_SCRIPT := flow/mie/global.tcl
$(COMPACT_LAYOUT)/global.odb: $(call stamp,$(COMPACT_LAYOUT)/floorplan.odb $(COMPACT_SDC) $(MIE_FLOW) \
                                 flow/mie/global.tcl $(GFMUL)/synth/mie_gfmul.v)
	$(compact_stage)

# The spare clusters also reach the input ports' buffers and the registers
# inside the SRAM pin channels. On this outline the placer fills every pin
# channel with registers of the unit that reads it, up to 35 um deep, so a
# cluster may stand in any channel, the register files' with 12 pins per um
# among them.
$(COMPACT_LAYOUT)/spares.odb: STAGE := spares
$(COMPACT_LAYOUT)/spares.odb: STAGE_SCRIPT := flow/mie/spares.tcl
$(COMPACT_LAYOUT)/spares.odb: private STAGE_ENV := SPARE_PORT_COVER=1 SPARE_CHANNEL_PINS=13.0
$(COMPACT_LAYOUT)/spares.odb: $(call stamp,$(COMPACT_LAYOUT)/global.odb $(COMPACT_SDC) $(MIE_FLOW) flow/mie/spares.tcl)
	$(compact_stage)

$(COMPACT_LAYOUT)/place.odb: STAGE := place
$(COMPACT_LAYOUT)/place.odb: STAGE_SCRIPT := flow/mie/place.tcl
$(COMPACT_LAYOUT)/place.odb: $(call stamp,$(COMPACT_LAYOUT)/spares.odb $(COMPACT_SDC) $(MIE_FLOW) flow/mie/place.tcl)
	$(compact_stage)

# core_clk enters on the south edge, where an early root beside the root
# drives the early taps and partition drivers beyond the centre's branch
# reach.
$(COMPACT_LAYOUT)/clock.odb: STAGE := clock
$(COMPACT_LAYOUT)/clock.odb: STAGE_SCRIPT := flow/mie/clock.tcl
$(COMPACT_LAYOUT)/clock.odb: private STAGE_ENV := CLOCK_FREE_EARLY_TAPS=1 CLOCK_EARLY_ROOT=1 CLOCK_EARLY_LEAD=$(COMPACT_EARLY_LEAD)
$(COMPACT_LAYOUT)/clock.odb: private export CORNERS := SS FF
$(COMPACT_LAYOUT)/clock.odb: $(call stamp,$(COMPACT_LAYOUT)/place.odb $(COMPACT_SDC) $(MIE_FLOW) flow/mie/clock.tcl \
                                $(CLOCK_LAYERS_HOOK) $(GFMUL)/synth/mie_gfmul.v)
	$(compact_stage)

$(COMPACT_LAYOUT)/eco.odb: STAGE := eco
$(COMPACT_LAYOUT)/eco.odb: STAGE_SCRIPT := flow/mie/eco.tcl
$(COMPACT_LAYOUT)/eco.odb: private export CORNERS := SS FF
$(COMPACT_LAYOUT)/eco.odb: $(call stamp,$(COMPACT_LAYOUT)/clock.odb $(COMPACT_SDC) $(MIE_FLOW) flow/mie/eco.tcl)
	$(compact_stage)

$(COMPACT_LAYOUT)/route.odb: STAGE := route
$(COMPACT_LAYOUT)/route.odb: STAGE_SCRIPT := flow/mie/route.tcl
$(COMPACT_LAYOUT)/route.odb: private STAGE_ENV := HOLD_REFERENCE_CORNER=FF HOLD_FINAL_MARGIN=$(COMPACT_HOLD_MARGIN) \
                                                  PORT_WINDOW_SHARE=$(COMPACT_PORT_WINDOW) PORT_WINDOW_CENTRE=core_clk \
                                                  SRAM_PIN_LOW=$(COMPACT_SRAM_LOW)
$(COMPACT_LAYOUT)/route.odb: private export CORNERS := SS FF
$(COMPACT_LAYOUT)/route.odb: $(call stamp,$(COMPACT_LAYOUT)/eco.odb $(COMPACT_SDC) $(MIE_FLOW) flow/mie/route.tcl)
	$(compact_stage)

$(COMPACT_LAYOUT)/final/mie.def $(COMPACT_LAYOUT)/final/mie.v: $(COMPACT_LAYOUT)/route.odb
$(COMPACT_LAYOUT)/global.def: $(COMPACT_LAYOUT)/global.odb
$(COMPACT_LAYOUT)/place.def: $(COMPACT_LAYOUT)/place.odb

$(COMPACT_LAYOUT)/final/mie.gds: $(call stamp,$(COMPACT_LAYOUT)/final/mie.def $(GFMUL)/final/mie_gfmul.gds scripts/stream_gds.py)
	DEF=$(COMPACT_LAYOUT)/final/mie.def GDS=$@ TOP=mie LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(GFMUL)/views/mie_gfmul.lef" \
	CELL_GDS="$(CELL_GDS) $(GFMUL)/final/mie_gfmul.gds" $(STREAM) > $(COMPACT_LAYOUT)/logs/gds.log 2>&1 \
	    || { tail -20 $(COMPACT_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: mie_compact-floorplan mie_compact-global mie_compact-spares mie_compact-place mie_compact-clock \
        mie_compact-eco mie_compact-route mie_compact-gds
mie_compact-floorplan:  $(COMPACT_LAYOUT)/floorplan.odb
mie_compact-global:     $(COMPACT_LAYOUT)/global.odb
mie_compact-spares:     $(COMPACT_LAYOUT)/spares.odb
mie_compact-place:      $(COMPACT_LAYOUT)/place.odb
mie_compact-clock:      $(COMPACT_LAYOUT)/clock.odb
mie_compact-eco:        $(COMPACT_LAYOUT)/eco.odb
mie_compact-route:      $(COMPACT_LAYOUT)/route.odb
mie_compact-gds:        $(COMPACT_LAYOUT)/final/mie.gds
