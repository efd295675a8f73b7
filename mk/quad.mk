# ============================================================================
# quad.mk  Sources, synthesis and layout of the four-lane derivative
# ============================================================================

# The four-lane derivative carries the metal revision's function with
# LANES = 4, on an outline of its own. Its sources are the metal revision's
# patched copy with eco/quad_rtl.patch and eco/quad_bench.patch over it. Its
# partition is the released mie_gfmul layout, placed five times, and its
# constraints are the base's.

QUAD           := $(BUILD)/quad
QUAD_SRC       := $(QUAD)/src
QUAD_PATCHES   := eco/quad_rtl.patch eco/quad_bench.patch
QUAD_LANES     := 4
QUAD_SDC       := constraints/mie_func.sdc
QUAD_LAYOUT    := $(QUAD)/mie
QUAD_MIE       := $(BUILD)/mie_quad

# Clock and hold settings of the derivative's layout, derived in the
# specification's four-lane clock structure section: the early registers'
# lead on the registers' mean (ps), the port-register band kept on the
# extracted wires (share of the period), the last hold repair's margin (ps)
QUAD_EARLY_LEAD  := 30.0
QUAD_PORT_WINDOW := 0.045
QUAD_HOLD_MARGIN := 2.5

.PHONY: quad-src test-quad-function mie_quad-synth

# ============================================================================
# Patched copy of the metal revision's sources
# ============================================================================

$(QUAD_SRC)/applied: $(METAL_SRC)/applied $(call stamp,$(QUAD_PATCHES))
	rm -rf $(QUAD_SRC)
	mkdir -p $(QUAD_SRC)
	cp -r $(METAL_SRC)/. $(QUAD_SRC)/
	rm -f $(QUAD_SRC)/applied
	@for file in $(QUAD_PATCHES); do \
	    log=$(QUAD)/$$(basename $$file .patch).log; \
	    if ! grep -q '^--- ' $$file; then \
	        echo "$$file: no changes" > $$log; \
	        continue; \
	    fi; \
	    patch -d $(QUAD_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	        < $$file > $$log 2>&1 || { cat $$log; echo "$$file does not apply"; exit 1; }; \
	    if grep -E 'offset|fuzz|FAILED|ignored|Reversed|garbage|malformed' $$log; then \
	        echo "$$file applies only inexactly"; \
	        exit 1; \
	    fi; \
	done
	touch $@

quad-src: $(QUAD_SRC)/applied

# ============================================================================
# Function checks
# ============================================================================

# The locked bench with the final's and the metal revision's bench patches
# and eco/quad_bench.patch, on the four-lane RTL
test-quad-function: $(QUAD_SRC)/applied
	signoff run signoff/mie_quad.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_CI)/mie_quad

# ============================================================================
# Synthesis of the top
# ============================================================================

# The partitions are black boxes timed by the released partition's slow view.
QUAD_RTL        = $(QUAD_SRC)/rtl/mie_pkg.sv $(filter-out %/mie_pkg.sv,$(sort $(wildcard $(QUAD_SRC)/rtl/*.sv)))

$(QUAD_MIE)/synth/mie.v: $(call stamp,$(wildcard rtl/*.sv) eco/rtl.patch eco/metal_rtl.patch eco/quad_rtl.patch \
                           $(QUAD_SDC) tools/synth.tcl $(GFMUL)/views/mie_gfmul_ss.lib) | $(QUAD_SRC)/applied
	@mkdir -p $(@D)
	SYNTH_TOP=mie SYNTH_RTL="$(QUAD_RTL)" SYNTH_SDC=$(QUAD_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	SYNTH_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_BLACKBOX=mie_gfmul SYNTH_PARAMS="LANES=$(QUAD_LANES)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

mie_quad-synth: $(QUAD_MIE)/synth/mie.v

# ============================================================================
# Layout on the derivative's own floorplan
# ============================================================================

# The top's stage scripts run with the build root $(QUAD), so they read and
# write $(QUAD)/mie; its partitions are the released ones, reached through a
# link. Only the floorplan stage is its own.
define quad_stage
	@mkdir -p $(@D)/logs
	$(STAGE_ENV) BUILD=$(QUAD) $(LAYOUT) $(STAGE_SCRIPT) > $(@D)/logs/$(STAGE).log 2>&1 \
	    || { tail -30 $(@D)/logs/$(STAGE).log; exit 1; }
endef

$(QUAD)/mie_gfmul:
	@mkdir -p $(@D)
	ln -sfn ../mie_gfmul $@

$(QUAD_LAYOUT)/synth/mie.v: $(call stamp,$(QUAD_MIE)/synth/mie.v)
	@mkdir -p $(@D)
	cp $(QUAD_MIE)/synth/mie.v $@

$(QUAD_LAYOUT)/floorplan.odb: STAGE := floorplan
$(QUAD_LAYOUT)/floorplan.odb: STAGE_SCRIPT := flow/mie_quad/floorplan.tcl
$(QUAD_LAYOUT)/floorplan.odb: $(call stamp,$(QUAD_LAYOUT)/synth/mie.v $(QUAD_SDC) $(MIE_FLOW) \
                                 flow/mie_quad/floorplan.tcl $(GFMUL_VIEWS)) | $(QUAD)/mie_gfmul
	$(quad_stage)

$(QUAD_LAYOUT)/global.odb: STAGE := global
$(QUAD_LAYOUT)/global.odb: STAGE_SCRIPT := flow/mie/global.tcl
$(QUAD_LAYOUT)/global.odb: $(call stamp,$(QUAD_LAYOUT)/floorplan.odb $(QUAD_SDC) $(MIE_FLOW) flow/mie/global.tcl \
                              $(GFMUL)/synth/mie_gfmul.v)
	$(quad_stage)

# The spare clusters also reach the input ports' buffers, and the registers
# that the placer puts inside the SRAM pin channels. The output formatter's
# result queues fill the channels of the write direction's tag SRAM and of
# the key-power SRAM, under the mac_ pins, up to 44 um from the mouth. The
# tag SRAMs bring 79 pins over 44 um, so their channels take a cluster; the
# key-power SRAM, the register files and the map SRAMs bring 6 to 12 a um
# and keep theirs clear.
$(QUAD_LAYOUT)/spares.odb: STAGE := spares
$(QUAD_LAYOUT)/spares.odb: STAGE_SCRIPT := flow/mie/spares.tcl
$(QUAD_LAYOUT)/spares.odb: private STAGE_ENV := SPARE_PORT_COVER=1 SPARE_CHANNEL_PINS=2.0
$(QUAD_LAYOUT)/spares.odb: $(call stamp,$(QUAD_LAYOUT)/global.odb $(QUAD_SDC) $(MIE_FLOW) flow/mie/spares.tcl)
	$(quad_stage)

$(QUAD_LAYOUT)/place.odb: STAGE := place
$(QUAD_LAYOUT)/place.odb: STAGE_SCRIPT := flow/mie/place.tcl
$(QUAD_LAYOUT)/place.odb: $(call stamp,$(QUAD_LAYOUT)/spares.odb $(QUAD_SDC) $(MIE_FLOW) flow/mie/place.tcl)
	$(quad_stage)

# Free early leaves get early taps of their own, so that they end with the
# gated early registers and not a gate's delay ahead of them, and each early
# gate and free early leaf is aimed on its own at its lead.
$(QUAD_LAYOUT)/clock.odb: STAGE := clock
$(QUAD_LAYOUT)/clock.odb: STAGE_SCRIPT := flow/mie/clock.tcl
$(QUAD_LAYOUT)/clock.odb: private STAGE_ENV := CLOCK_FREE_EARLY_TAPS=1 CLOCK_EARLY_LEAD=$(QUAD_EARLY_LEAD)
$(QUAD_LAYOUT)/clock.odb: private export CORNERS := SS FF
$(QUAD_LAYOUT)/clock.odb: $(call stamp,$(QUAD_LAYOUT)/place.odb $(QUAD_SDC) $(MIE_FLOW) flow/mie/clock.tcl \
                             $(CLOCK_LAYERS_HOOK) $(GFMUL)/synth/mie_gfmul.v)
	$(quad_stage)

$(QUAD_LAYOUT)/eco.odb: STAGE := eco
$(QUAD_LAYOUT)/eco.odb: STAGE_SCRIPT := flow/mie/eco.tcl
$(QUAD_LAYOUT)/eco.odb: private export CORNERS := SS FF
$(QUAD_LAYOUT)/eco.odb: $(call stamp,$(QUAD_LAYOUT)/clock.odb $(QUAD_SDC) $(MIE_FLOW) flow/mie/eco.tcl)
	$(quad_stage)

# The last hold repair counts the inputs' earliest data from FF's own
# reference register too, as the sign-off at FF does, and keeps the margin
# that the hold target asks; the port-register window is held on the
# extracted wires around the mean over all registers.
$(QUAD_LAYOUT)/route.odb: STAGE := route
$(QUAD_LAYOUT)/route.odb: STAGE_SCRIPT := flow/mie/route.tcl
$(QUAD_LAYOUT)/route.odb: private STAGE_ENV := HOLD_REFERENCE_CORNER=FF HOLD_FINAL_MARGIN=$(QUAD_HOLD_MARGIN) \
                                               PORT_WINDOW_SHARE=$(QUAD_PORT_WINDOW) PORT_WINDOW_CENTRE=core_clk
$(QUAD_LAYOUT)/route.odb: private export CORNERS := SS FF
$(QUAD_LAYOUT)/route.odb: $(call stamp,$(QUAD_LAYOUT)/eco.odb $(QUAD_SDC) $(MIE_FLOW) flow/mie/route.tcl)
	$(quad_stage)

$(QUAD_LAYOUT)/final/mie.def $(QUAD_LAYOUT)/final/mie.v: $(QUAD_LAYOUT)/route.odb
$(QUAD_LAYOUT)/global.def: $(QUAD_LAYOUT)/global.odb
$(QUAD_LAYOUT)/place.def: $(QUAD_LAYOUT)/place.odb

$(QUAD_LAYOUT)/final/mie.gds: $(call stamp,$(QUAD_LAYOUT)/final/mie.def $(GFMUL)/final/mie_gfmul.gds scripts/stream_gds.py)
	DEF=$(QUAD_LAYOUT)/final/mie.def GDS=$@ TOP=mie LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(GFMUL)/views/mie_gfmul.lef" \
	CELL_GDS="$(CELL_GDS) $(GFMUL)/final/mie_gfmul.gds" $(STREAM) > $(QUAD_LAYOUT)/logs/gds.log 2>&1 \
	    || { tail -20 $(QUAD_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: mie_quad-floorplan mie_quad-global mie_quad-spares mie_quad-place mie_quad-clock mie_quad-eco \
        mie_quad-route mie_quad-gds
mie_quad-floorplan:  $(QUAD_LAYOUT)/floorplan.odb
mie_quad-global:     $(QUAD_LAYOUT)/global.odb
mie_quad-spares:     $(QUAD_LAYOUT)/spares.odb
mie_quad-place:      $(QUAD_LAYOUT)/place.odb
mie_quad-clock:      $(QUAD_LAYOUT)/clock.odb
mie_quad-eco:        $(QUAD_LAYOUT)/eco.odb
mie_quad-route:      $(QUAD_LAYOUT)/route.odb
mie_quad-gds:        $(QUAD_LAYOUT)/final/mie.gds

# ============================================================================
# Cells by unit
# ============================================================================

# The derivative's sources synthesized at three and at four lanes with each
# unit of the top kept as a module, and the cells of each unit
QUAD_UNITS     := mie_ingress mie_keys mie_combine mie_context mie_format mie_map mie_regs mie_apb mie_drain

$(QUAD)/units/lanes3/unit_cells.txt $(QUAD)/units/lanes4/unit_cells.txt: $(QUAD)/units/lanes%/unit_cells.txt: \
        $(call stamp,$(QUAD_MIE)/synth/mie.v tools/synth_units.tcl)
	@mkdir -p $(@D)
	SYNTH_TOP=mie SYNTH_RTL="$(QUAD_RTL)" SYNTH_SDC=$(QUAD_SDC) SYNTH_REPORTS=$(@D) \
	SYNTH_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_BLACKBOX=mie_gfmul SYNTH_PARAMS="LANES=$*" SYNTH_UNITS="$(QUAD_UNITS)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE_UNITS) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

# Each unit's cells (SRAMs count as cells of their unit), then the top's own
# (the partition copies among them) and the total; a unit missing from
# either report fails.
.PHONY: quad-units
quad-units: $(QUAD)/units/lanes3/unit_cells.txt $(QUAD)/units/lanes4/unit_cells.txt
	@printf '%-14s %8s %8s\n' unit lanes3 lanes4
	@status=0; \
	for unit in $(QUAD_UNITS) mie design; do \
	    counts=""; \
	    for lanes in 3 4; do \
	        count=$$(awk -v unit="$$unit" '$$1 == "===" { module = $$2 } \
	            module == unit && $$3 == "cells" { print $$1; exit }' $(QUAD)/units/lanes$$lanes/unit_cells.txt); \
	        test -n "$$count" || { echo "quad-units: no count of $$unit at $$lanes lanes"; status=1; }; \
	        counts="$$counts $$count"; \
	    done; \
	    printf '%-14s %8s %8s\n' $$unit $$counts; \
	done; \
	exit $$status
