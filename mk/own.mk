# ============================================================================
# own.mk  Scan shift, Vt share, cell counts, utilization and clocks
# ============================================================================

# After flow.mk, whose paths these targets use
include tools/scan.mk

OWN                    := $(BUILD)/own

# Latest stitched netlists and placed layouts that the flow writes, and the
# partition's views. None is a prerequisite, so that a check never starts a
# layout stage; a missing file fails the check.
LAST_TOP_NETLIST       ?= $(MIE)/eco.v
LAST_PARTITION_NETLIST ?= $(GFMUL)/eco.v
LAST_TOP_DEF           ?= $(MIE)/eco.def
LAST_PARTITION_DEF     ?= $(GFMUL)/eco.def
PARTITION_LEF          ?= $(GFMUL)/views/mie_gfmul.lef
PARTITION_LIB          ?= $(GFMUL)/views/mie_gfmul_ss.lib

# Fails the recipe with a message when a file is missing: $(1) files, $(2) text
require_files = @for file in $(1); do \
                    test -f $$file || { echo "$@: $$file is missing, $(2)"; exit 1; }; \
                done

.PHONY: scan-shift vt-share cell-counts utilization clock-report

# ============================================================================
# Scan shift
# ============================================================================

SCAN                   := $(OWN)/scan
SCAN_CELLS              = $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) \
                          $(wildcard $(PLATFORM)/verilog/stdcell/empty.v)

# The kit's cell models exist for the regular Vt (_R) only, so copies of the
# netlists name the _R twin of every _L and _SL cell. Flop outputs get 100 ps
# in a copy of the models: with every other delay zero, a flop behind a
# deeper clock branch would otherwise take its neighbour's new value.
scan-shift: scripts/scan_chains.py tests/scan_shift_tb.sv
	$(call require_files,$(LAST_TOP_NETLIST) $(LAST_PARTITION_NETLIST),the flow has not stitched both levels)
	@mkdir -p $(SCAN)/cells
	@rm -f $(SCAN)/*.chains $(SCAN)/*.log
	@test -n "$(SCAN_CELLS)"
	@for model in $(SCAN_CELLS); do \
	    sed -E 's/^(\s*buf) \((QN?), /\1 #(0.1) (\2, /' $$model > $(SCAN)/cells/$$(basename $$model); \
	done
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(LAST_PARTITION_NETLIST) > $(SCAN)/mie_gfmul.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(LAST_TOP_NETLIST) > $(SCAN)/mie.v
	printf '%s\n' $(SCAN)/mie_gfmul.v $(SCAN)/cells/*.v tests/scan_shift_tb.sv > $(SCAN)/mie_gfmul.f
	printf '%s\n' $(SCAN)/mie.v $(SCAN)/mie_gfmul.v $(sort $(wildcard rtl/models/*.sv)) \
	    $(SCAN)/cells/*.v tests/scan_shift_tb.sv > $(SCAN)/mie.f
	@status=0; \
	$(PYTHON) scripts/scan_chains.py --top mie_gfmul --netlist $(SCAN)/mie_gfmul.v \
	    --rtl $(MIE_RTL) --chains $(SCAN)/mie_gfmul.chains || status=1; \
	$(PYTHON) scripts/scan_chains.py --top mie --netlist $(SCAN)/mie.v --partition $(SCAN)/mie_gfmul.v \
	    --rtl $(MIE_RTL) --chains $(SCAN)/mie.chains || status=1; \
	$(call scan_shift_simulate,$(SCAN)/mie_gfmul.f,1,$(SCAN)/mie_gfmul.chains,$(SCAN)/mie_gfmul.log) || status=1; \
	grep -E '^(scan_shift|FIGURE|ERROR)' $(SCAN)/mie_gfmul.log; \
	$(call scan_shift_simulate,$(SCAN)/mie.f,0,$(SCAN)/mie.chains,$(SCAN)/mie.log) || status=1; \
	grep -E '^(scan_shift|FIGURE|ERROR)' $(SCAN)/mie.log; \
	exit $$status

# ============================================================================
# Vt share
# ============================================================================

vt-share: scripts/vt_share.py
	$(call require_files,$(LAST_TOP_NETLIST) $(LAST_PARTITION_NETLIST),the flow has not written both netlists)
	$(PYTHON) scripts/vt_share.py --top $(LAST_TOP_NETLIST) --partition $(LAST_PARTITION_NETLIST)

# ============================================================================
# Placed cells by class
# ============================================================================

# The routed tops of the revisions and of the speed grade, each with the
# partition that all of them share
COUNT_BASE_DEF         ?= $(MIE)/final/mie.def
COUNT_FINAL_DEF        ?= $(FINAL_LAYOUT)/final/mie.def
COUNT_METAL_DEF        ?= $(BUILD)/metal/mie/final/mie.def
COUNT_FAST_DEF         ?= $(FAST_LAYOUT)/final/mie.def
COUNT_PARTITION_DEF    ?= $(GFMUL)/final/mie_gfmul.def
COUNT_FAST_PARTITION   ?= $(FAST_GFMUL)/final/mie_gfmul.def

cell-counts: scripts/count_placed.py
	@status=0; \
	$(PYTHON) scripts/count_placed.py --label base --top $(COUNT_BASE_DEF) --partition $(COUNT_PARTITION_DEF) || status=1; \
	$(PYTHON) scripts/count_placed.py --label final --top $(COUNT_FINAL_DEF) --partition $(COUNT_PARTITION_DEF) || status=1; \
	$(PYTHON) scripts/count_placed.py --label metal --top $(COUNT_METAL_DEF) --partition $(COUNT_PARTITION_DEF) || status=1; \
	$(PYTHON) scripts/count_placed.py --label fast --top $(COUNT_FAST_DEF) --partition $(COUNT_FAST_PARTITION) || status=1; \
	exit $$status

# ============================================================================
# Utilization
# ============================================================================

UTILIZATION            := $(OWN)/utilization

utilization: scripts/utilization.tcl doc/specification.rst
	$(call require_files,$(LAST_TOP_DEF) $(LAST_PARTITION_DEF) $(PARTITION_LEF),the flow has not placed both levels)
	@mkdir -p $(UTILIZATION)
	LEVEL=mie_gfmul DEF=$(LAST_PARTITION_DEF) FIGURES=$(UTILIZATION)/mie_gfmul.figures \
	    openroad -exit -no_splash scripts/utilization.tcl > $(UTILIZATION)/mie_gfmul.log 2>&1 \
	    || { tail -5 $(UTILIZATION)/mie_gfmul.log; exit 1; }
	LEVEL=mie DEF=$(LAST_TOP_DEF) BLOCK_LEF=$(PARTITION_LEF) BLOCK_FIGURES=$(UTILIZATION)/mie_gfmul.figures \
	    openroad -exit -no_splash scripts/utilization.tcl > $(UTILIZATION)/mie.log 2>&1; \
	    grep -v '^\[INFO' $(UTILIZATION)/mie.log; grep -q '^utilization: passed' $(UTILIZATION)/mie.log

# ============================================================================
# Clock report
# ============================================================================

CLOCK_REPORT           := $(OWN)/clock
# Folder of the top's sign-off run; when set, the report reads the netlists
# and the extracted parasitics of both levels' sign-off runs, one corner a
# session, which is how make signoff judges the layout
CLOCK_SIGNOFF          ?=
CLOCK_BLOCK_SIGNOFF    ?= $(SIGNOFF_OUT)/mie_gfmul
# core_clk period (ps) of the flat design
CLOCK_PERIOD_PS        ?= 943.0

ifeq ($(CLOCK_SIGNOFF),)
CLOCK_INPUTS            = $(LAST_TOP_DEF) $(LAST_PARTITION_DEF) $(LAST_TOP_NETLIST) $(LAST_PARTITION_NETLIST)
CLOCK_CORNER_FILES      = TOP_NETLIST=$(LAST_TOP_NETLIST) BLOCK_NETLIST=$(LAST_PARTITION_NETLIST) \
                          TOP_SPEF=$(CLOCK_REPORT)/mie.spef BLOCK_SPEF=$(CLOCK_REPORT)/mie_gfmul.spef
else
CLOCK_INPUTS            = $(foreach level,$(CLOCK_SIGNOFF) $(CLOCK_BLOCK_SIGNOFF),\
                            $(level)/layout/final.v $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)
CLOCK_CORNER_FILES      = TOP_NETLIST=$(CLOCK_SIGNOFF)/layout/final.v BLOCK_NETLIST=$(CLOCK_BLOCK_SIGNOFF)/layout/final.v \
                          TOP_SPEF=$(CLOCK_SIGNOFF)/parasitics/$$corner.spef \
                          BLOCK_SPEF=$(CLOCK_BLOCK_SIGNOFF)/parasitics/$$corner.spef
endif

# Each level's parasitics, estimated from its placement or extracted by its
# sign-off run, then the flat design at SS and at FF, one corner a session
clock-report: scripts/estimate_spef.tcl scripts/clock_report.tcl
	$(call require_files,$(CLOCK_INPUTS),no clock tree yet at both levels (make mie-eco) or no sign-off run)
	@mkdir -p $(CLOCK_REPORT)
ifeq ($(CLOCK_SIGNOFF),)
	DEF=$(LAST_PARTITION_DEF) SPEF=$(CLOCK_REPORT)/mie_gfmul.spef \
	    openroad -exit -no_splash scripts/estimate_spef.tcl > $(CLOCK_REPORT)/spef_mie_gfmul.log 2>&1 \
	    || { tail -5 $(CLOCK_REPORT)/spef_mie_gfmul.log; exit 1; }
	DEF=$(LAST_TOP_DEF) SPEF=$(CLOCK_REPORT)/mie.spef BLOCK_LEF=$(PARTITION_LEF) BLOCK_LIB=$(PARTITION_LIB) \
	    openroad -exit -no_splash scripts/estimate_spef.tcl > $(CLOCK_REPORT)/spef_mie.log 2>&1 \
	    || { tail -5 $(CLOCK_REPORT)/spef_mie.log; exit 1; }
endif
	@status=0; \
	for corner in SS FF; do \
	    CORNER=$$corner CORE_PERIOD_PS=$(CLOCK_PERIOD_PS) $(CLOCK_CORNER_FILES) \
	        sta -no_splash -exit scripts/clock_report.tcl > $(CLOCK_REPORT)/$$corner.log 2>&1; \
	    grep -E '^(clock_report|FIGURE|FAIL|core_clk|mgmt_clk|early|SRAM|u_|Error)' $(CLOCK_REPORT)/$$corner.log; \
	    grep -q "^clock_report: $$corner passed" $(CLOCK_REPORT)/$$corner.log || status=1; \
	done; \
	exit $$status
