# ============================================================================
# layout_final.mk  Layout of the final revision on the base floorplan
# ============================================================================

# The final's layout runs the top's stage scripts with the build root
# $(FINAL), so they read and write $(FINAL)/mie; its partitions are the
# base's, reached through a link. Only the floorplan stage is its own.
FINAL_LAYOUT   := $(BUILD)/final/mie
FINAL_START    := $(BUILD)/final/base_start.def

define final_stage
	@mkdir -p $(@D)/logs
	$(STAGE_ENV) BUILD=$(FINAL) $(LAYOUT) $(STAGE_SCRIPT) > $(@D)/logs/$(STAGE).log 2>&1 \
	    || { tail -30 $(@D)/logs/$(STAGE).log; exit 1; }
endef

$(BUILD)/final/mie_gfmul:
	@mkdir -p $(@D)
	ln -sfn ../mie_gfmul $@

# What the final keeps, from the closed base
$(FINAL_START): $(call stamp,$(MIE)/route.odb flow/mie_final/start.tcl)
	@mkdir -p $(@D)
	START_DEF=$@ $(LAYOUT) flow/mie_final/start.tcl > $(@D)/start.log 2>&1 \
	    || { tail -30 $(@D)/start.log; exit 1; }

$(FINAL_LAYOUT)/synth/mie.v: $(call stamp,$(FINAL_MIE)/synth/mie.v)
	@mkdir -p $(@D)
	cp $(FINAL_MIE)/synth/mie.v $@

$(FINAL_LAYOUT)/floorplan.odb: STAGE := floorplan
$(FINAL_LAYOUT)/floorplan.odb: STAGE_SCRIPT := flow/mie_final/floorplan.tcl
$(FINAL_LAYOUT)/floorplan.odb: STAGE_ENV := START_DEF=$(FINAL_START)
$(FINAL_LAYOUT)/floorplan.odb: $(call stamp,$(FINAL_LAYOUT)/synth/mie.v $(FINAL_START) $(MIE_SDC) $(MIE_FLOW) \
                                  flow/mie_final/floorplan.tcl $(GFMUL_VIEWS)) | $(BUILD)/final/mie_gfmul
	$(final_stage)

$(FINAL_LAYOUT)/global.odb: STAGE := global
$(FINAL_LAYOUT)/global.odb: STAGE_SCRIPT := flow/mie/global.tcl
$(FINAL_LAYOUT)/global.odb: $(call stamp,$(FINAL_LAYOUT)/floorplan.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/global.tcl $(GFMUL)/synth/mie_gfmul.v)
	$(final_stage)

$(FINAL_LAYOUT)/spares.odb: STAGE := spares
$(FINAL_LAYOUT)/spares.odb: STAGE_SCRIPT := flow/mie/spares.tcl
$(FINAL_LAYOUT)/spares.odb: $(call stamp,$(FINAL_LAYOUT)/global.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/spares.tcl)
	$(final_stage)

$(FINAL_LAYOUT)/place.odb: STAGE := place
$(FINAL_LAYOUT)/place.odb: STAGE_SCRIPT := flow/mie/place.tcl
$(FINAL_LAYOUT)/place.odb: $(call stamp,$(FINAL_LAYOUT)/spares.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/place.tcl)
	$(final_stage)

$(FINAL_LAYOUT)/clock.odb: STAGE := clock
$(FINAL_LAYOUT)/clock.odb: STAGE_SCRIPT := flow/mie/clock.tcl
$(FINAL_LAYOUT)/clock.odb: private export CORNERS := SS FF
$(FINAL_LAYOUT)/clock.odb: $(call stamp,$(FINAL_LAYOUT)/place.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/clock.tcl $(CLOCK_LAYERS_HOOK) $(GFMUL)/synth/mie_gfmul.v)
	$(final_stage)

$(FINAL_LAYOUT)/eco.odb: STAGE := eco
$(FINAL_LAYOUT)/eco.odb: STAGE_SCRIPT := flow/mie/eco.tcl
$(FINAL_LAYOUT)/eco.odb: private export CORNERS := SS FF
$(FINAL_LAYOUT)/eco.odb: $(call stamp,$(FINAL_LAYOUT)/clock.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/eco.tcl)
	$(final_stage)

# The port-register window is held as in the base (flow.mk).
$(FINAL_LAYOUT)/route.odb: STAGE := route
$(FINAL_LAYOUT)/route.odb: STAGE_SCRIPT := flow/mie/route.tcl
$(FINAL_LAYOUT)/route.odb: private STAGE_ENV := PORT_WINDOW_SHARE=$(MIE_PORT_WINDOW) PORT_WINDOW_CENTRE=core_clk
$(FINAL_LAYOUT)/route.odb: private export CORNERS := SS FF
$(FINAL_LAYOUT)/route.odb: $(call stamp,$(FINAL_LAYOUT)/eco.odb $(MIE_SDC) $(MIE_FLOW) flow/mie/route.tcl) $(MIE)/port_window
	$(final_stage)

$(FINAL_LAYOUT)/final/mie.def: $(FINAL_LAYOUT)/route.odb

$(FINAL_LAYOUT)/final/mie.gds: $(call stamp,$(FINAL_LAYOUT)/final/mie.def $(GFMUL)/final/mie_gfmul.gds scripts/stream_gds.py)
	DEF=$(FINAL_LAYOUT)/final/mie.def GDS=$@ TOP=mie LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(GFMUL)/views/mie_gfmul.lef" \
	CELL_GDS="$(CELL_GDS) $(GFMUL)/final/mie_gfmul.gds" $(STREAM) > $(FINAL_LAYOUT)/logs/gds.log 2>&1 \
	    || { tail -20 $(FINAL_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: mie_final-start mie_final-floorplan mie_final-global mie_final-spares mie_final-place mie_final-clock mie_final-eco \
        mie_final-route mie_final-gds
mie_final-start:     $(FINAL_START)
mie_final-floorplan: $(FINAL_LAYOUT)/floorplan.odb
mie_final-global:    $(FINAL_LAYOUT)/global.odb
mie_final-spares:    $(FINAL_LAYOUT)/spares.odb
mie_final-place:     $(FINAL_LAYOUT)/place.odb
mie_final-clock:     $(FINAL_LAYOUT)/clock.odb
mie_final-eco:       $(FINAL_LAYOUT)/eco.odb
mie_final-route:     $(FINAL_LAYOUT)/route.odb
mie_final-gds:       $(FINAL_LAYOUT)/final/mie.gds
