# ============================================================================
# metal_layout.mk  Metal-only change of the final top on its spares
# ============================================================================

include tools/metal.mk

# The change is derived from the final's routed netlist and the full
# synthesis of the patched RTL, mapped onto the spare masters and bound to
# placed spares on the final's routed database. Every cell, fill cell and
# place of that database stays, and only wires and vias up to M7 change.
METAL_LAYOUT         := $(METAL)/mie
METAL_DERIVE         := $(METAL_LAYOUT)/derive
METAL_START          := $(FINAL_LAYOUT)/route.odb
METAL_START_DEF      := $(FINAL_LAYOUT)/final/mie.def
METAL_START_SPEF     := $(FINAL_LAYOUT)/final/mie.spef
METAL_FLOW           := flow/mie_metal/eco.tcl flow/mie_metal/spares.tcl flow/mie_metal/timing.tcl
METAL_SCRIPTS        := scripts/metal_derive.py scripts/metal_netlist.py scripts/metal_plan.py

# ============================================================================
# Settings
# ============================================================================

# Masters of the spare clusters, all LVT
SPARE_MASTERS        := $(addsuffix _ASAP7_75t_L,INVx1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 \
                          XOR2x1 XNOR2x1 AO22x1 BUFx2 BUFx4 TIEHIx1 TIELOx1)
SPARE_LIBS           := $(foreach lib,$(CELL_LIBS),$(if $(findstring _LVT_,$(lib)),$(lib)))
# Farthest that a spare may lie from the centroid of the pins that it joins
# (um). Clusters stand about 60 um apart, so every place has one in reach.
METAL_REACH          ?= 60
# Setup slack in the start (ps) below which a net that the change reads
# draws its reader close to its driver
METAL_CRITICAL_PS    ?= 150
# Hold slack (ps) by the placement estimate below which a register of the
# change gets a spare buffer in front of its D pin. Sign-off's 5% derates
# on about 250 ps of clock insertion at FF take some 12 ps more than the
# stage's own timing sees.
METAL_HOLD_MARGIN_PS ?= 30
# Inputs held in the functional mode, and outputs that scan rewires
METAL_HOLD           := scan_en=0 test_mode=0
METAL_UNCOMPARED     := scan_out*

# The start's netlist and extraction come with its routed database.
$(METAL_START_DEF:.def=.v) $(METAL_START_SPEF): $(METAL_START)

# ============================================================================
# Derivation and mapping
# ============================================================================

# Registers are compared one by one between the two netlists, and the
# changed and new ones get their new logic over nets that the start has.
$(METAL_DERIVE)/patch.v: $(call stamp,$(METAL_START_DEF:.def=.v) $(METAL_MIE)/synth/mie.v $(METAL_SCRIPTS))
	@mkdir -p $(@D)
	$(PYTHON) scripts/metal_derive.py --old $(METAL_START_DEF:.def=.v) --new $(METAL_MIE)/synth/mie.v --top mie \
	    --liberty $(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib --hold $(METAL_HOLD) \
	    --skip-outputs '$(METAL_UNCOMPARED)' --patch $@ --plan $(@D)/plan.json > $(@D)/derive.log 2>&1 \
	    || { tail -30 $(@D)/derive.log; exit 1; }
	@grep '^metal_derive' $(@D)/derive.log | cut -c1-160

$(METAL_DERIVE)/plan.json: $(METAL_DERIVE)/patch.v

$(METAL_DERIVE)/mapped.v: $(call stamp,$(METAL_DERIVE)/patch.v tools/metal_map.tcl)
	METAL_LIBS="$(SPARE_LIBS)" METAL_MASTERS="$(SPARE_MASTERS)" METAL_MODULE=metal_patch \
	METAL_PATCH=$(METAL_DERIVE)/patch.v METAL_NETLIST=$@ METAL_THREADS=$(THREADS) \
	$(METAL_MAP) > $(@D)/map.log 2>&1 || { tail -30 $(@D)/map.log; exit 1; }

# The mapped gates as Tcl lists for the layout; a master that no spare
# cluster holds stops here.
$(METAL_DERIVE)/plan.tcl: $(call stamp,$(METAL_DERIVE)/mapped.v $(METAL_DERIVE)/plan.json scripts/metal_plan.py)
	$(PYTHON) scripts/metal_plan.py --plan $(METAL_DERIVE)/plan.json --netlist $(METAL_DERIVE)/mapped.v \
	    --masters $(SPARE_MASTERS) --out $@

# ============================================================================
# Binding, rerouting and timing
# ============================================================================

$(METAL)/mie_gfmul:
	@mkdir -p $(@D)
	ln -sfn ../mie_gfmul $@

METAL_ENV            := METAL_START=$(METAL_START) METAL_START_SPEF=$(METAL_START_SPEF) \
                        METAL_PLAN=$(METAL_DERIVE)/plan.tcl METAL_REACH=$(METAL_REACH) \
                        METAL_CRITICAL_PS=$(METAL_CRITICAL_PS) METAL_HOLD_MARGIN_PS=$(METAL_HOLD_MARGIN_PS)

$(METAL_LAYOUT)/route.odb: private export CORNERS := SS FF
$(METAL_LAYOUT)/route.odb: $(call stamp,$(METAL_DERIVE)/plan.tcl $(METAL_START) $(METAL_START_SPEF) $(MIE_SDC) \
                             $(MIE_FLOW) $(METAL_FLOW) mk/metal_layout.mk) | $(METAL)/mie_gfmul
	@mkdir -p $(@D)/logs
	$(METAL_ENV) BUILD=$(METAL) $(LAYOUT) flow/mie_metal/eco.tcl > $(@D)/logs/eco.log 2>&1 \
	    || { tail -30 $(@D)/logs/eco.log; exit 1; }
	@grep -E '^(metal|timing):' $(@D)/logs/eco.log

$(METAL_LAYOUT)/final/mie.def $(METAL_LAYOUT)/final/mie.v $(METAL_LAYOUT)/final/mie.spef: $(METAL_LAYOUT)/route.odb

$(METAL_LAYOUT)/final/mie.gds: $(call stamp,$(METAL_LAYOUT)/final/mie.def $(GFMUL)/final/mie_gfmul.gds scripts/stream_gds.py)
	DEF=$(METAL_LAYOUT)/final/mie.def GDS=$@ TOP=mie LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(GFMUL)/views/mie_gfmul.lef" \
	CELL_GDS="$(CELL_GDS) $(GFMUL)/final/mie_gfmul.gds" $(STREAM) > $(METAL_LAYOUT)/logs/gds.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT)/logs/gds.log; exit 1; }

# The start's slack on its own extraction, beside the change's
$(METAL_LAYOUT)/reports/metal/timing_final.txt: private export CORNERS := SS FF
$(METAL_LAYOUT)/reports/metal/timing_final.txt: $(call stamp,$(METAL_DERIVE)/plan.tcl $(METAL_START) $(METAL_START_SPEF) \
                                                  flow/mie_metal/start_timing.tcl flow/mie_metal/timing.tcl) \
                                                | $(METAL)/mie_gfmul
	@mkdir -p $(METAL_LAYOUT)/logs
	$(METAL_ENV) BUILD=$(METAL) $(LAYOUT) flow/mie_metal/start_timing.tcl > $(METAL_LAYOUT)/logs/start_timing.log 2>&1 \
	    || { tail -30 $(METAL_LAYOUT)/logs/start_timing.log; exit 1; }

# ============================================================================
# Record
# ============================================================================

# Spares by master, rerouted nets, the farthest spare and the shapes by
# layer against the start; a change on the power layers fails.
METAL_RECORD         := $(METAL_LAYOUT)/reports/metal/record.txt

$(METAL_RECORD): $(METAL_LAYOUT)/route.odb $(METAL_LAYOUT)/reports/metal/timing_final.txt scripts/metal_record.py
	{ $(PYTHON) scripts/metal_record.py --start $(METAL_START_DEF) --def $(METAL_LAYOUT)/final/mie.def \
	      --binding $(METAL_LAYOUT)/reports/metal/binding.txt --frozen M8 M9 V7 V8 \
	  && echo && cat $(METAL_LAYOUT)/reports/metal/timing_final.txt $(METAL_LAYOUT)/reports/metal/timing_metal.txt \
	     | grep -E '^(final|metal) '; } > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# ============================================================================
# Binding with no reach
# ============================================================================

# The binding must stop with the master and the place of the first object
# when no spare lies within reach; with a reach of 0 um no spare does. The
# stage stops before it writes anything.
.PHONY: metal-reach-check
metal-reach-check: $(METAL_DERIVE)/plan.tcl | $(METAL)/mie_gfmul
	@mkdir -p $(METAL_LAYOUT)/logs
	@if $(subst METAL_REACH=$(METAL_REACH),METAL_REACH=0,$(METAL_ENV)) BUILD=$(METAL) CORNERS="SS FF" \
	        $(LAYOUT) flow/mie_metal/eco.tcl > $(METAL_LAYOUT)/logs/reach_check.log 2>&1; then \
	    echo "metal-reach-check: FAIL the binding passed with a reach of 0 um"; exit 1; \
	fi
	@grep -E 'metal: no free \S+ within 0.0 um' $(METAL_LAYOUT)/logs/reach_check.log \
	    || { tail -5 $(METAL_LAYOUT)/logs/reach_check.log; echo "metal-reach-check: FAIL no reach message"; exit 1; }
	@echo "metal-reach-check: passed, the binding stops when no spare is within reach"

.PHONY: mie_metal-derive mie_metal-route mie_metal-gds mie_metal-record
mie_metal-derive:    $(METAL_DERIVE)/plan.tcl
mie_metal-route:     $(METAL_LAYOUT)/route.odb
mie_metal-gds:       $(METAL_LAYOUT)/final/mie.gds
mie_metal-record:    $(METAL_RECORD)

# ============================================================================
# A second change on this one
# ============================================================================

# The metal revision derived against its own patched synthesis must show no
# change: the spare flop that carries a new register is known by the
# binding record, so a later change starts from this one and does not build
# it again.
.PHONY: metal-derive-check
metal-derive-check: $(METAL_LAYOUT)/route.odb $(METAL_MIE)/synth/mie.v $(METAL_SCRIPTS)
	$(PYTHON) scripts/metal_derive.py --old $(METAL_LAYOUT)/final/mie.v --new $(METAL_MIE)/synth/mie.v --top mie \
	    --liberty $(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib --hold $(METAL_HOLD) \
	    --skip-outputs '$(METAL_UNCOMPARED)' --patch $(METAL_DERIVE)/again.v --plan $(METAL_DERIVE)/again.json \
	    --bound $(METAL_LAYOUT)/reports/metal/binding.txt --expect-none > $(METAL_DERIVE)/again.log 2>&1 \
	    || { tail -8 $(METAL_DERIVE)/again.log; exit 1; }
	@grep '^metal_derive' $(METAL_DERIVE)/again.log

# ============================================================================
# Derivation under two string-hash seeds
# ============================================================================

# The derivation runs once for each seed of Python's string hashing, and the
# patch and plan of every run must equal the first run's byte for byte.
# METAL_DERIVE_SCRIPT can name another copy of the script, with
# metal_netlist.py beside it.
METAL_HASH_SEEDS     ?= 1 2
METAL_DERIVE_SCRIPT  ?= scripts/metal_derive.py
METAL_SEEDED         := $(METAL_DERIVE)/seeded

.PHONY: metal-derive-determinism
metal-derive-determinism: $(METAL_START_DEF:.def=.v) $(METAL_MIE)/synth/mie.v $(METAL_SCRIPTS)
	@test $(words $(METAL_HASH_SEEDS)) -ge 2 \
	    || { echo "metal-derive-determinism: FAIL fewer than two hash seeds ($(METAL_HASH_SEEDS))"; exit 1; }
	@rm -rf $(METAL_SEEDED)
	@for seed in $(METAL_HASH_SEEDS); do \
	    out=$(METAL_SEEDED)/seed$$seed; mkdir -p $$out; \
	    PYTHONHASHSEED=$$seed $(PYTHON) $(METAL_DERIVE_SCRIPT) --old $(METAL_START_DEF:.def=.v) \
	        --new $(METAL_MIE)/synth/mie.v --top mie \
	        --liberty $(CELL_LIBS) $(SRAM_LIBS) $(GFMUL)/views/mie_gfmul_ss.lib --hold $(METAL_HOLD) \
	        --skip-outputs '$(METAL_UNCOMPARED)' --patch $$out/patch.v --plan $$out/plan.json > $$out/derive.log 2>&1 \
	        || { tail -8 $$out/derive.log; echo "metal-derive-determinism: FAIL the derivation stopped with PYTHONHASHSEED=$$seed"; exit 1; }; \
	    for file in patch.v plan.json; do \
	        test -s $$out/$$file || { echo "metal-derive-determinism: FAIL no $$out/$$file"; exit 1; }; \
	    done; \
	done
	@status=0; first=$(METAL_SEEDED)/seed$(firstword $(METAL_HASH_SEEDS)); \
	for seed in $(wordlist 2,$(words $(METAL_HASH_SEEDS)),$(METAL_HASH_SEEDS)); do \
	    for file in patch.v plan.json; do \
	        cmp -s $$first/$$file $(METAL_SEEDED)/seed$$seed/$$file && continue; \
	        echo "metal-derive-determinism: FAIL $$file differs between PYTHONHASHSEED=$(firstword $(METAL_HASH_SEEDS)) and $$seed"; \
	        diff $$first/$$file $(METAL_SEEDED)/seed$$seed/$$file | head -6; \
	        status=1; \
	    done; \
	done; \
	test $$status = 0 && echo "metal-derive-determinism: passed, patch.v and plan.json equal under PYTHONHASHSEED=$(METAL_HASH_SEEDS)"; \
	exit $$status

# ============================================================================
# Picture
# ============================================================================

# The nets that the change routed again, over the macros
$(METAL_LAYOUT)/reports/metal/nets.txt: $(METAL_LAYOUT)/route.odb
	sed -n 's/^net //p' $(METAL_LAYOUT)/reports/metal/binding.txt > $@

doc/images/mie_metal_nets.png: $(METAL_LAYOUT)/final/mie.def $(METAL_LAYOUT)/reports/metal/nets.txt \
        $(GFMUL)/views/mie_gfmul.lef scripts/layout_image.tcl
	@mkdir -p $(@D)
	DEF=$< IMAGE=$@ BLOCK_LEF=$(GFMUL)/views/mie_gfmul.lef NETS=$(METAL_LAYOUT)/reports/metal/nets.txt \
	    $(IMAGE_RUN) > $(METAL_LAYOUT)/logs/image_nets.log 2>&1
