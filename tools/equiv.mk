# ============================================================================
# equiv.mk  eqcheck proofs of the CI flow's last netlists
# ============================================================================

EQUIV          := $(BUILD)/equiv
EQUIV_BUDGET   ?= 300
EQUIV_PROVE     = tools/equiv.sh

# A netlist given on the command line replaces the flow's (a failure test).
EQUIV_GFMUL_NETLIST ?= $(GFMUL)/place.v
EQUIV_MIE_NETLIST   ?= $(EQUIV)/mie/global.v
EQUIV_FAST_NETLIST  ?= $(EQUIV)/mie_fast/global.v
EQUIV_QUAD_NETLIST  ?= $(EQUIV)/mie_quad/global.v
EQUIV_COMPACT_NETLIST ?= $(EQUIV)/mie_compact/global.v

# The partition is proved on its placed netlist, the top on the netlist of
# its global placement, where the CI flow ends.
$(EQUIV)/mie/global.v: $(MIE)/global.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(EQUIV)/mie_fast/global.v: $(FAST_LAYOUT)/global.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(EQUIV)/mie_quad/global.v: $(QUAD_LAYOUT)/global.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(EQUIV)/mie_compact/global.v: $(COMPACT_LAYOUT)/global.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }

.PHONY: equiv-ci equiv-mie_gfmul equiv-mie equiv-mie_fast equiv-mie_quad equiv-mie_compact

equiv-mie_gfmul: $(GFMUL)/place.odb $(GFMUL)/synth/mie_gfmul.v $(EQUIV_GFMUL_NETLIST)
	EQUIV_TOP=mie_gfmul EQUIV_NETLIST=$(EQUIV_GFMUL_NETLIST) EQUIV_STAGES=$(GFMUL)/synth/reports/stages \
	EQUIV_RTL="$(GFMUL_RTL)" EQUIV_LIBS="$(CELL_LIBS)" EQUIV_PARAMS= EQUIV_BLACKBOX= \
	EQUIV_CLOCKS=clk EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
	EQUIV_WORK=$(EQUIV)/mie_gfmul/run $(EQUIV_PROVE)

# The partitions are boxes, compared at their pins.
equiv-mie: $(EQUIV_MIE_NETLIST) $(MIE)/synth/mie.v
	EQUIV_TOP=mie EQUIV_NETLIST=$(EQUIV_MIE_NETLIST) EQUIV_STAGES=$(MIE)/synth/reports/stages \
	EQUIV_RTL="$(MIE_RTL)" EQUIV_LIBS="$(CELL_LIBS) $(SRAM_LIBS)" EQUIV_PARAMS="LANES=$(LANES)" \
	EQUIV_BLACKBOX=mie_gfmul EQUIV_CLOCKS="core_clk mgmt_clk" EQUIV_THREADS=$(THREADS) \
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_WORK=$(EQUIV)/mie/run $(EQUIV_PROVE)

# The speed grade's top against its patched copy of the RTL
equiv-mie_fast: $(EQUIV_FAST_NETLIST) $(FAST_MIE)/synth/mie.v
	EQUIV_TOP=mie EQUIV_NETLIST=$(EQUIV_FAST_NETLIST) EQUIV_STAGES=$(FAST_MIE)/synth/reports/stages \
	EQUIV_RTL="$(FAST_RTL)" EQUIV_LIBS="$(CELL_LIBS) $(SRAM_LIBS)" EQUIV_PARAMS="LANES=$(LANES)" \
	EQUIV_BLACKBOX=mie_gfmul EQUIV_CLOCKS="core_clk mgmt_clk" EQUIV_THREADS=$(THREADS) \
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_WORK=$(EQUIV)/mie_fast/run $(EQUIV_PROVE)

# The four-lane derivative's top against its patched copy of the RTL
equiv-mie_quad: $(EQUIV_QUAD_NETLIST) $(QUAD_MIE)/synth/mie.v
	EQUIV_TOP=mie EQUIV_NETLIST=$(EQUIV_QUAD_NETLIST) EQUIV_STAGES=$(QUAD_MIE)/synth/reports/stages \
	EQUIV_RTL="$(QUAD_RTL)" EQUIV_LIBS="$(CELL_LIBS) $(SRAM_LIBS)" EQUIV_PARAMS="LANES=$(QUAD_LANES)" \
	EQUIV_BLACKBOX=mie_gfmul EQUIV_CLOCKS="core_clk mgmt_clk" EQUIV_THREADS=$(THREADS) \
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_WORK=$(EQUIV)/mie_quad/run $(EQUIV_PROVE)

# The compact derivative's top against the metal revision's patched copy of
# the RTL, whose full synthesis is its netlist
equiv-mie_compact: $(EQUIV_COMPACT_NETLIST) $(METAL_MIE)/synth/mie.v
	EQUIV_TOP=mie EQUIV_NETLIST=$(EQUIV_COMPACT_NETLIST) EQUIV_STAGES=$(METAL_MIE)/synth/reports/stages \
	EQUIV_RTL="$(METAL_RTL)" EQUIV_LIBS="$(CELL_LIBS) $(SRAM_LIBS)" EQUIV_PARAMS="LANES=$(LANES)" \
	EQUIV_BLACKBOX=mie_gfmul EQUIV_CLOCKS="core_clk mgmt_clk" EQUIV_THREADS=$(THREADS) \
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_WORK=$(EQUIV)/mie_compact/run $(EQUIV_PROVE)

equiv-ci: equiv-mie_gfmul equiv-mie equiv-mie_fast equiv-mie_quad equiv-mie_compact
