# ============================================================================
# handoff.mk  Views of a routed top for chip integration
# ============================================================================

# The revision, its routed build folder and its sign-off run. The final,
# the metal revision and the speed grade are built into folders of their own
# with the base's file names.
REVISION         ?= base
REVISION_BUILD   ?= $(if $(filter base,$(REVISION)),$(MIE),$(BUILD)/$(REVISION)/mie)
REVISION_SIGNOFF ?= $(if $(filter base,$(REVISION)),$(BUILD)/signoff/mie,$(BUILD)/signoff/mie_$(REVISION))
REVISION_OWN     ?= $(if $(filter base,$(REVISION)),$(BUILD)/own,$(BUILD)/own/$(REVISION))

# The partition's sign-off run and the stem of the top's constraints by mode:
# mie_gfmul and mie for the revisions at 0.943 ns, mie_gfmul_fast and
# mie_fast for the speed grade
PARTITION_RUN    ?= mie_gfmul
PARTITION_SIGNOFF := $(BUILD)/signoff/$(PARTITION_RUN)
# The partition's build folder, and the build root under which the stage
# scripts find its views: the released partition's, or the speed grade's
HANDOFF_PARTITION ?= $(GFMUL)
HANDOFF_ROOT     ?= $(BUILD)
HANDOFF_PARTITION_VIEWS := $(addprefix $(HANDOFF_PARTITION)/views/,mie_gfmul.lef mie_gfmul_ss.lib \
                  mie_gfmul_tt.lib mie_gfmul_ff.lib)
HANDOFF_SDC_STEM ?= mie
HANDOFF_FUNC_SDC := constraints/$(HANDOFF_SDC_STEM)_func.sdc

HANDOFF          := $(BUILD)/handoff/$(REVISION)
HANDOFF_CORNERS  := ss tt ff
HANDOFF_MODES    := func shift
HANDOFF_FLOW     := $(MIE_FLOW)

# OpenROAD's extraction of the final DEF gives the sign-off's own parasitics
# line for line; the layout tool's extraction of the same layout reads about
# 8% more wire capacitance.
EXTRACT           = openroad -exit -no_splash -threads $(THREADS)
PIN_ORDER         = openroad -exit -no_splash -threads $(THREADS) scripts/pin_order.tcl

.PHONY: handoff handoff-base handoff-final handoff-metal pin-order pin-order-check

# ============================================================================
# Stamps of the layout's files
# ============================================================================

# As the flow's content stamps, but a missing file fails here instead of
# starting the layout stage that writes it.
handoff_stamp     = $(patsubst %,$(BUILD)/handoff/stamps/%.sha256,$(1))

$(BUILD)/handoff/stamps/%.sha256: FORCE
	@test -f $* || { echo "handoff: $* is missing"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PRECIOUS: $(BUILD)/handoff/stamps/%.sha256

HANDOFF_ROUTED   := $(call handoff_stamp,$(REVISION_BUILD)/route.odb $(HANDOFF_PARTITION_VIEWS))
HANDOFF_DEF      := $(call handoff_stamp,$(REVISION_BUILD)/final/mie.def $(HANDOFF_PARTITION_VIEWS))

# ============================================================================
# Layout, netlists and pins
# ============================================================================

$(HANDOFF)/mie.gds: $(call handoff_stamp,$(REVISION_BUILD)/final/mie.gds)
	@mkdir -p $(@D)
	cp $(REVISION_BUILD)/final/mie.gds $@

# The top's netlist holds the partition as a module of its own.
$(HANDOFF)/mie.v: $(call handoff_stamp,$(REVISION_BUILD)/final/mie.v)
	@mkdir -p $(@D)
	cp $(REVISION_BUILD)/final/mie.v $@

$(HANDOFF)/mie_gfmul.v: $(call handoff_stamp,$(HANDOFF_PARTITION)/final/mie_gfmul.v)
	@mkdir -p $(@D)
	cp $(HANDOFF_PARTITION)/final/mie_gfmul.v $@

$(HANDOFF)/pin_order.csv: $(HANDOFF_DEF) $(call stamp,scripts/pin_order.tcl)
	@mkdir -p $(@D)/work
	DEF=$(REVISION_BUILD)/final/mie.def BLOCK_LEF=$(HANDOFF_PARTITION)/views/mie_gfmul.lef TABLE=$@ \
	    $(PIN_ORDER) > $(@D)/work/pin_order.log 2>&1 || { tail -20 $(@D)/work/pin_order.log; exit 1; }

# ============================================================================
# Routed databases and DEFs
# ============================================================================

# The DEFs go as the levels' sign-off runs judged them (see the reports
# below), and each database must give its DEF back when the layout tool
# reads it and writes it out again.
$(HANDOFF)/mie.def: $(call handoff_stamp,$(REVISION_BUILD)/final/mie.def)
	@mkdir -p $(@D)
	cp $(REVISION_BUILD)/final/mie.def $@

$(HANDOFF)/mie_gfmul.def: $(call handoff_stamp,$(HANDOFF_PARTITION)/final/mie_gfmul.def)
	@mkdir -p $(@D)
	cp $(HANDOFF_PARTITION)/final/mie_gfmul.def $@

$(HANDOFF)/mie.odb: private DATABASE := $(REVISION_BUILD)/route.odb
$(HANDOFF)/mie.odb: $(call handoff_stamp,$(REVISION_BUILD)/route.odb)

$(HANDOFF)/mie_gfmul.odb: private DATABASE := $(HANDOFF_PARTITION)/route.odb
$(HANDOFF)/mie_gfmul.odb: $(call handoff_stamp,$(HANDOFF_PARTITION)/route.odb)

$(HANDOFF)/mie.odb $(HANDOFF)/mie_gfmul.odb: $(HANDOFF)/%.odb: $(HANDOFF)/%.def $(call stamp,flow/handoff/database.tcl)
	@mkdir -p $(@D)/work
	cp $(DATABASE) $@.part
	DATABASE=$@.part DEF=$(@D)/work/$*_database.def $(LAYOUT) flow/handoff/database.tcl \
	    > $(@D)/work/database_$*.log 2>&1 || { tail -20 $(@D)/work/database_$*.log; rm -f $@.part; exit 1; }
	@cmp -s $(@D)/work/$*_database.def $< \
	    || { echo "handoff: $(DATABASE) does not give back $<"; rm -f $@.part; exit 1; }
	rm -f $(@D)/work/$*_database.def
	mv $@.part $@

# ============================================================================
# Parasitics, timing views and abstract
# ============================================================================

# Each corner in a session of its own, as the partition's views
HANDOFF_SPEFS    := $(HANDOFF_CORNERS:%=$(HANDOFF)/mie_%.spef)
HANDOFF_LIBS     := $(HANDOFF_CORNERS:%=$(HANDOFF)/mie_%.lib)

$(HANDOFF_SPEFS): $(HANDOFF)/mie_%.spef: $(HANDOFF_DEF) $(call stamp,$(HANDOFF_FLOW) flow/handoff/parasitics.tcl)
	@mkdir -p $(@D)/work
	BUILD=$(HANDOFF_ROOT) CORNERS=$$(echo $* | tr a-z A-Z) REVISION_BUILD=$(REVISION_BUILD) HANDOFF=$(HANDOFF) \
	    $(EXTRACT) flow/handoff/parasitics.tcl > $(@D)/work/parasitics_$*.log 2>&1 \
	    || { tail -30 $(@D)/work/parasitics_$*.log; exit 1; }

# The views come from constraints without the port drivers, which the chip
# supplies.
$(HANDOFF)/work/view.sdc: $(call stamp,$(HANDOFF_FUNC_SDC))
	@mkdir -p $(@D)
	grep -v set_driving_cell $(HANDOFF_FUNC_SDC) > $@

$(HANDOFF_LIBS): $(HANDOFF)/mie_%.lib: $(HANDOFF)/mie_%.spef $(HANDOFF)/work/view.sdc $(HANDOFF_ROUTED) \
        $(call stamp,$(HANDOFF_FLOW) flow/handoff/views.tcl)
	BUILD=$(HANDOFF_ROOT) CORNERS=$$(echo $* | tr a-z A-Z) REVISION_BUILD=$(REVISION_BUILD) HANDOFF=$(HANDOFF) \
	    $(LAYOUT) flow/handoff/views.tcl > $(@D)/work/views_$*.log 2>&1 \
	    || { tail -30 $(@D)/work/views_$*.log; exit 1; }

$(HANDOFF)/mie.lef: $(HANDOFF)/mie_ss.lib

# ============================================================================
# Constraints
# ============================================================================

# Each mode as read on the routed layout at SS, with the register that its
# port delays refer to written out
HANDOFF_SDCS     := $(HANDOFF_MODES:%=$(HANDOFF)/mie_%.sdc)

$(HANDOFF_SDCS): $(HANDOFF)/mie_%.sdc: $(HANDOFF)/mie_ss.spef $(HANDOFF_ROUTED) \
        $(call stamp,constraints/$(HANDOFF_SDC_STEM)_%.sdc $(HANDOFF_FLOW) flow/handoff/constraints.tcl)
	BUILD=$(HANDOFF_ROOT) MODE=$* SDC_STEM=$(HANDOFF_SDC_STEM) REVISION_BUILD=$(REVISION_BUILD) HANDOFF=$(HANDOFF) \
	    $(LAYOUT) flow/handoff/constraints.tcl > $(@D)/work/constraints_$*.log 2>&1 \
	    || { tail -30 $(@D)/work/constraints_$*.log; exit 1; }

# ============================================================================
# Sign-off reports
# ============================================================================

# Fails unless sign-off report $(2) lists file $(1), by name and SHA-256,
# among the inputs that it judged
judged = grep -q -F "/$(notdir $(1))\": \"$$(sha256sum < $(1) | cut -d ' ' -f 1)\"" $(2) \
             || { echo "handoff: $(2) did not judge $(1) as it is now"; exit 1; }

# The report, timing and drop of sign-off run $(1), which must have judged
# the files $(2) that are handed over
define handoff_signoff
	@for folder in timing ir; do \
	    test -d $(1)/$$folder || { echo "handoff: $(1)/$$folder is missing"; exit 1; }; \
	done
	@$(foreach file,$(2),$(call judged,$(file),$(1)/report.json);)
	rm -rf $(@D)/timing $(@D)/ir $@
	mkdir -p $(@D)
	cp -r $(1)/timing $(1)/ir $(@D)/
	cp $(1)/report.json $@
	@sed -n -E 's/^ *"verdict": *"([A-Z]+)".*/handoff: sign-off verdict \1/p' $@
endef

$(HANDOFF)/signoff/report.json: $(call handoff_stamp,$(REVISION_SIGNOFF)/report.json $(REVISION_BUILD)/final/mie.def \
        $(REVISION_BUILD)/final/mie.gds)
	$(call handoff_signoff,$(REVISION_SIGNOFF),$(REVISION_BUILD)/final/mie.def $(REVISION_BUILD)/final/mie.gds)

# The partition's run, the same for every revision at one period
$(HANDOFF)/signoff/$(PARTITION_RUN)/report.json: $(call handoff_stamp,$(PARTITION_SIGNOFF)/report.json \
        $(HANDOFF_PARTITION)/final/mie_gfmul.def $(HANDOFF_PARTITION)/final/mie_gfmul.gds)
	$(call handoff_signoff,$(PARTITION_SIGNOFF),$(HANDOFF_PARTITION)/final/mie_gfmul.def $(HANDOFF_PARTITION)/final/mie_gfmul.gds)

# Length and polarity of each chain, as the scan shift check traced them on
# the routed netlist
$(HANDOFF)/scan_chains.txt: $(call handoff_stamp,$(REVISION_OWN)/scan/mie.chains)
	@mkdir -p $(@D)
	{ echo "# chain, scan flip-flops, inversions from scan_in to scan_out modulo 2"; \
	  cat $(REVISION_OWN)/scan/mie.chains; } > $@

# ============================================================================
# Revisions
# ============================================================================

HANDOFF_FILES    := mie.gds mie.lef $(HANDOFF_LIBS:$(HANDOFF)/%=%) mie.v mie_gfmul.v \
                    $(HANDOFF_SPEFS:$(HANDOFF)/%=%) $(HANDOFF_SDCS:$(HANDOFF)/%=%) pin_order.csv scan_chains.txt \
                    mie.def mie.odb mie_gfmul.def mie_gfmul.odb signoff/report.json signoff/$(PARTITION_RUN)/report.json

# The layout and DEFs as handed over, against the reports beside them
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@rm -f $(HANDOFF)/SHA256SUMS
	@$(call judged,$(HANDOFF)/mie.def,$(HANDOFF)/signoff/report.json)
	@$(call judged,$(HANDOFF)/mie.gds,$(HANDOFF)/signoff/report.json)
	@$(call judged,$(HANDOFF)/mie_gfmul.def,$(HANDOFF)/signoff/$(PARTITION_RUN)/report.json)
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@echo "handoff: $(REVISION) from $(REVISION_BUILD) in $(HANDOFF)"

# A hand-off that is refused keeps no checksum list.
handoff-base:
	@rm -f $(BUILD)/handoff/base/SHA256SUMS
	$(MAKE) --no-print-directory handoff REVISION=base

# The final and the metal revision keep the base's pins, so their hand-offs
# wait on the comparison.
handoff-final:
	$(MAKE) --no-print-directory pin-order-check CHECKED_REVISION=final
	@rm -f $(BUILD)/handoff/final/SHA256SUMS
	$(MAKE) --no-print-directory handoff REVISION=final

handoff-metal:
	$(MAKE) --no-print-directory pin-order-check CHECKED_REVISION=metal
	@rm -f $(BUILD)/handoff/metal/SHA256SUMS
	$(MAKE) --no-print-directory handoff REVISION=metal

# ============================================================================
# Pin order
# ============================================================================

# The committed table of the base, from its routed DEF
pin-order: scripts/pin_order.tcl
	@test -f $(MIE)/final/mie.def || { echo "pin-order: $(MIE)/final/mie.def is missing"; exit 1; }
	@mkdir -p $(BUILD)/handoff/base/work
	DEF=$(MIE)/final/mie.def BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef TABLE=doc/pin_order.csv \
	    $(PIN_ORDER) > $(BUILD)/handoff/base/work/pin_order_doc.log 2>&1 \
	    || { tail -20 $(BUILD)/handoff/base/work/pin_order_doc.log; exit 1; }

# A later revision's table, from its own routed DEF, against the base's
CHECKED_REVISION ?= final
CHECKED_DEF      := $(BUILD)/$(CHECKED_REVISION)/mie/final/mie.def
CHECKED_ORDER    := $(BUILD)/handoff/$(CHECKED_REVISION)/pin_order.csv
# Settings of the comparison, such as ORDER_ONLY=1 for a layout on another
# outline
PIN_ORDER_FLAGS  ?=

pin-order-check: scripts/pin_order.tcl scripts/compare_pin_order.tcl
	@test -f $(CHECKED_DEF) || { echo "pin-order-check: $(CHECKED_DEF) is missing, the $(CHECKED_REVISION) revision is not routed"; exit 1; }
	@mkdir -p $(dir $(CHECKED_ORDER))work
	DEF=$(CHECKED_DEF) BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef TABLE=$(CHECKED_ORDER) \
	    $(PIN_ORDER) > $(dir $(CHECKED_ORDER))work/pin_order.log 2>&1 \
	    || { tail -20 $(dir $(CHECKED_ORDER))work/pin_order.log; exit 1; }
	$(PIN_ORDER_FLAGS) tclsh scripts/compare_pin_order.tcl doc/pin_order.csv $(CHECKED_ORDER)
