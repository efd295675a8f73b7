# ============================================================================
# speed_grade.mk  Sources, synthesis and layout of the 1.2 GHz speed grade
# ============================================================================

# The speed grade carries the metal revision's function on every layer. Its
# sources are the metal revision's patched copy with eco/fast_rtl.patch over
# it, and its top is laid out from the base's start with the constraints of
# the faster clock. The partition, mie_gfmul_fast, is the released layout
# with wider M8 supply straps, since the released grid drops 0.51% on VSS
# with the faster clock's current against the partition's 0.5% share.

FAST           := $(BUILD)/fast
FAST_SRC       := $(FAST)/src
FAST_PATCHES   := eco/fast_rtl.patch
FAST_SDC       := constraints/mie_fast_func.sdc
FAST_LAYOUT    := $(FAST)/mie
FAST_MIE       := $(BUILD)/mie_fast
FAST_GFMUL     := $(FAST)/mie_gfmul
FAST_GFMUL_SDC := constraints/mie_gfmul_fast_func.sdc
FAST_GFMUL_VIEWS := $(FAST_GFMUL)/views/mie_gfmul.lef \
                  $(FAST_GFMUL)/views/mie_gfmul_ss.lib \
                  $(FAST_GFMUL)/views/mie_gfmul_tt.lib \
                  $(FAST_GFMUL)/views/mie_gfmul_ff.lib
FAST_GFMUL_FLOW  = $(COMMON_FLOW) flow/mie_gfmul/setup.tcl
# M8 strap width of the partition (um)
FAST_GFMUL_MESH := 1.4

.PHONY: fast-src test-fast-function mie_fast-synth

# ============================================================================
# Patched copy of the metal revision's sources
# ============================================================================

$(FAST_SRC)/applied: $(METAL_SRC)/applied $(call stamp,$(FAST_PATCHES))
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(METAL_SRC)/. $(FAST_SRC)/
	rm -f $(FAST_SRC)/applied
	@for file in $(FAST_PATCHES); do \
	    log=$(FAST)/$$(basename $$file .patch).log; \
	    if ! grep -q '^--- ' $$file; then \
	        echo "$$file: no changes" > $$log; \
	        continue; \
	    fi; \
	    patch -d $(FAST_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	        < $$file > $$log 2>&1 || { cat $$log; echo "$$file does not apply"; exit 1; }; \
	    if grep -E 'offset|fuzz|FAILED|ignored|Reversed|garbage|malformed' $$log; then \
	        echo "$$file applies only inexactly"; \
	        exit 1; \
	    fi; \
	done
	touch $@

fast-src: $(FAST_SRC)/applied

# ============================================================================
# Function checks
# ============================================================================

# The locked bench with the final's and the metal revision's bench patches,
# run at 0.833 ns
test-fast-function: $(FAST_SRC)/applied
	signoff run signoff/mie_fast.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_CI)/mie_fast

# ============================================================================
# Partition
# ============================================================================

# The released partition's routed database with M8 straps of
# $(FAST_GFMUL_MESH) um; its netlist, cells and wires are the released ones.
$(FAST_GFMUL)/route.odb: $(call stamp,$(GFMUL)/route.odb flow/mie_gfmul/mesh.tcl $(FAST_GFMUL_FLOW))
	@mkdir -p $(@D)/logs
	BUILD=$(FAST) RELEASED_DB=$(GFMUL)/route.odb BLOCK_MESH_WIDTH=$(FAST_GFMUL_MESH) \
	    $(LAYOUT) flow/mie_gfmul/mesh.tcl > $(@D)/logs/mesh.log 2>&1 \
	    || { tail -30 $(@D)/logs/mesh.log; exit 1; }

$(FAST_GFMUL)/final/mie_gfmul.def $(FAST_GFMUL)/final/mie_gfmul.v: $(FAST_GFMUL)/route.odb

# The top's stages read the partition's synthesized netlist for its scan
# ports, which the released one gives.
$(FAST_GFMUL)/synth/mie_gfmul.v: $(call stamp,$(GFMUL)/synth/mie_gfmul.v)
	@mkdir -p $(@D)
	cp $(GFMUL)/synth/mie_gfmul.v $@

$(FAST_GFMUL)/final/mie_gfmul.gds: $(call stamp,$(FAST_GFMUL)/final/mie_gfmul.def scripts/stream_gds.py)
	DEF=$(FAST_GFMUL)/final/mie_gfmul.def GDS=$@ TOP=mie_gfmul LEFS="$(CELL_LEFS)" \
	CELL_GDS="$(CELL_GDS)" PINS_AS_METAL=1 $(STREAM) > $(FAST_GFMUL)/logs/gds.log 2>&1 \
	    || { tail -20 $(FAST_GFMUL)/logs/gds.log; exit 1; }

# Views as for the released partition: a corner a session, from constraints
# without the port drivers
$(FAST_GFMUL)/views/view.sdc: $(call stamp,$(FAST_GFMUL_SDC))
	@mkdir -p $(@D)
	grep -v set_driving_cell $(FAST_GFMUL_SDC) > $@

$(filter %.lib,$(FAST_GFMUL_VIEWS)): $(FAST_GFMUL)/views/mie_gfmul_%.lib: \
        $(call stamp,$(FAST_GFMUL)/route.odb $(FAST_GFMUL)/views/view.sdc $(FAST_GFMUL_FLOW) flow/mie_gfmul/views.tcl)
	BUILD=$(FAST) CORNERS=$$(echo $* | tr a-z A-Z) $(LAYOUT) flow/mie_gfmul/views.tcl > $(@D)/views_$*.log 2>&1 \
	    || { tail -30 $(@D)/views_$*.log; exit 1; }

$(FAST_GFMUL)/views/mie_gfmul.lef: $(FAST_GFMUL)/views/mie_gfmul_ss.lib

.PHONY: mie_gfmul_fast-route mie_gfmul_fast-gds mie_gfmul_fast-views
mie_gfmul_fast-route: $(FAST_GFMUL)/route.odb
mie_gfmul_fast-gds:   $(FAST_GFMUL)/final/mie_gfmul.gds
mie_gfmul_fast-views: $(FAST_GFMUL_VIEWS)

# ============================================================================
# Synthesis of the top
# ============================================================================

FAST_RTL        = $(FAST_SRC)/rtl/mie_pkg.sv $(filter-out %/mie_pkg.sv,$(sort $(wildcard $(FAST_SRC)/rtl/*.sv)))

$(FAST_MIE)/synth/mie.v: $(call stamp,$(wildcard rtl/*.sv) eco/rtl.patch eco/metal_rtl.patch $(FAST_PATCHES) \
                           $(FAST_SDC) tools/synth.tcl $(FAST_GFMUL)/views/mie_gfmul_ss.lib) | $(FAST_SRC)/applied
	@mkdir -p $(@D)
	SYNTH_TOP=mie SYNTH_RTL="$(FAST_RTL)" SYNTH_SDC=$(FAST_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	SYNTH_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(FAST_GFMUL)/views/mie_gfmul_ss.lib" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_BLACKBOX=mie_gfmul SYNTH_PARAMS="LANES=$(LANES)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

mie_fast-synth: $(FAST_MIE)/synth/mie.v

# ============================================================================
# Layout on the base's start
# ============================================================================

# The top's stage scripts run with the build root $(FAST), so they read the
# speed grade's partition, and with its constraints; the floorplan stage is
# the final's, which reads the base's start.
define fast_stage
	@mkdir -p $(@D)/logs
	$(STAGE_ENV) BUILD=$(FAST) TOP_SDC=$(FAST_SDC) $(LAYOUT) $(STAGE_SCRIPT) > $(@D)/logs/$(STAGE).log 2>&1 \
	    || { tail -30 $(@D)/logs/$(STAGE).log; exit 1; }
endef

$(FAST_LAYOUT)/synth/mie.v: $(call stamp,$(FAST_MIE)/synth/mie.v)
	@mkdir -p $(@D)
	cp $(FAST_MIE)/synth/mie.v $@

$(FAST_LAYOUT)/floorplan.odb: STAGE := floorplan
$(FAST_LAYOUT)/floorplan.odb: STAGE_SCRIPT := flow/mie_final/floorplan.tcl
$(FAST_LAYOUT)/floorplan.odb: STAGE_ENV := START_DEF=$(FINAL_START)
$(FAST_LAYOUT)/floorplan.odb: $(call stamp,$(FAST_LAYOUT)/synth/mie.v $(FINAL_START) $(FAST_SDC) $(MIE_FLOW) \
                                 flow/mie_final/floorplan.tcl $(FAST_GFMUL_VIEWS))
	$(fast_stage)

$(FAST_LAYOUT)/global.odb: STAGE := global
$(FAST_LAYOUT)/global.odb: STAGE_SCRIPT := flow/mie/global.tcl
$(FAST_LAYOUT)/global.odb: $(call stamp,$(FAST_LAYOUT)/floorplan.odb $(FAST_SDC) $(MIE_FLOW) flow/mie/global.tcl \
                              $(FAST_GFMUL)/synth/mie_gfmul.v)
	$(fast_stage)

$(FAST_LAYOUT)/spares.odb: STAGE := spares
$(FAST_LAYOUT)/spares.odb: STAGE_SCRIPT := flow/mie/spares.tcl
$(FAST_LAYOUT)/spares.odb: $(call stamp,$(FAST_LAYOUT)/global.odb $(FAST_SDC) $(MIE_FLOW) flow/mie/spares.tcl)
	$(fast_stage)

$(FAST_LAYOUT)/place.odb: STAGE := place
$(FAST_LAYOUT)/place.odb: STAGE_SCRIPT := flow/mie/place.tcl
$(FAST_LAYOUT)/place.odb: $(call stamp,$(FAST_LAYOUT)/spares.odb $(FAST_SDC) $(MIE_FLOW) flow/mie/place.tcl)
	$(fast_stage)

$(FAST_LAYOUT)/clock.odb: STAGE := clock
$(FAST_LAYOUT)/clock.odb: STAGE_SCRIPT := flow/mie/clock.tcl
$(FAST_LAYOUT)/clock.odb: private export CORNERS := SS FF
$(FAST_LAYOUT)/clock.odb: $(call stamp,$(FAST_LAYOUT)/place.odb $(FAST_SDC) $(MIE_FLOW) flow/mie/clock.tcl \
                             $(CLOCK_LAYERS_HOOK) $(FAST_GFMUL)/synth/mie_gfmul.v)
	$(fast_stage)

$(FAST_LAYOUT)/eco.odb: STAGE := eco
$(FAST_LAYOUT)/eco.odb: STAGE_SCRIPT := flow/mie/eco.tcl
$(FAST_LAYOUT)/eco.odb: private export CORNERS := SS FF
$(FAST_LAYOUT)/eco.odb: $(call stamp,$(FAST_LAYOUT)/clock.odb $(FAST_SDC) $(MIE_FLOW) flow/mie/eco.tcl)
	$(fast_stage)

# The port registers' window is 5% of the period, 41.65 ps. The routing
# stage keeps them within 3.8% of the mean on its own extraction, which read
# a pad register 6.9 ps nearer the mean than the sign-off did (run r26).
FAST_PORT_WINDOW := 0.038

# The share is an input of the routing stage: its file changes with it alone.
$(FAST)/port_window: FORCE
	@mkdir -p $(@D)
	@echo $(FAST_PORT_WINDOW) | cmp -s - $@ || echo $(FAST_PORT_WINDOW) > $@

# The last hold repair counts the inputs' earliest data from FF's own
# reference register, as the sign-off at FF does: with both corners loaded
# the stage took a register about 10 ps later, and an input path of the
# mended RTL's layout missed hold at FF by 3.2 ps (run r39). The margin
# covers the few tenths of a ps between the two extractions.
FAST_HOLD_SETTINGS := HOLD_REFERENCE_CORNER=FF HOLD_FINAL_MARGIN=1.0

$(FAST)/hold_settings: FORCE
	@mkdir -p $(@D)
	@echo $(FAST_HOLD_SETTINGS) | cmp -s - $@ || echo $(FAST_HOLD_SETTINGS) > $@

$(FAST_LAYOUT)/route.odb: STAGE := route
$(FAST_LAYOUT)/route.odb: STAGE_SCRIPT := flow/mie/route.tcl
$(FAST_LAYOUT)/route.odb: private STAGE_ENV := PORT_WINDOW_SHARE=$(FAST_PORT_WINDOW) $(FAST_HOLD_SETTINGS)
$(FAST_LAYOUT)/route.odb: private export CORNERS := SS FF
$(FAST_LAYOUT)/route.odb: $(call stamp,$(FAST_LAYOUT)/eco.odb $(FAST_SDC) $(MIE_FLOW) flow/mie/route.tcl) \
                          $(FAST)/port_window $(FAST)/hold_settings
	$(fast_stage)

$(FAST_LAYOUT)/final/mie.def: $(FAST_LAYOUT)/route.odb

$(FAST_LAYOUT)/final/mie.gds: $(call stamp,$(FAST_LAYOUT)/final/mie.def $(FAST_GFMUL)/final/mie_gfmul.gds scripts/stream_gds.py)
	DEF=$(FAST_LAYOUT)/final/mie.def GDS=$@ TOP=mie LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(FAST_GFMUL)/views/mie_gfmul.lef" \
	CELL_GDS="$(CELL_GDS) $(FAST_GFMUL)/final/mie_gfmul.gds" $(STREAM) > $(FAST_LAYOUT)/logs/gds.log 2>&1 \
	    || { tail -20 $(FAST_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: mie_fast-floorplan mie_fast-global mie_fast-spares mie_fast-place mie_fast-clock mie_fast-eco \
        mie_fast-route mie_fast-gds
mie_fast-floorplan:  $(FAST_LAYOUT)/floorplan.odb
mie_fast-global:     $(FAST_LAYOUT)/global.odb
mie_fast-spares:     $(FAST_LAYOUT)/spares.odb
mie_fast-place:      $(FAST_LAYOUT)/place.odb
mie_fast-clock:      $(FAST_LAYOUT)/clock.odb
mie_fast-eco:        $(FAST_LAYOUT)/eco.odb
mie_fast-route:      $(FAST_LAYOUT)/route.odb
mie_fast-gds:        $(FAST_LAYOUT)/final/mie.gds

# ============================================================================
# Layout picture
# ============================================================================

doc/images/mie_fast_route.png: $(FAST_LAYOUT)/final/mie.def $(FAST_GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(FAST_GFMUL)/views/mie_gfmul.lef $(IMAGE_RUN) > $(FAST_LAYOUT)/logs/image_route.log 2>&1
