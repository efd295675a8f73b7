# ============================================================================
# xcheck.mk  Four-state Poppy run of the top after reset
# ============================================================================

XCHECK         := $(BUILD)/xcheck
SIMULATE       := poppy sim

# A file named in XCHECK_REPLACE takes the place of the RTL file of the same
# name (a failure test on a copy).
XCHECK_REPLACE ?=
XCHECK_RTL      = $(foreach file,$(MIE_RTL),$(or $(filter %/$(notdir $(file)),$(XCHECK_REPLACE)),$(file)))
XCHECK_FILES    = $(XCHECK_RTL) $(sort $(wildcard rtl/models/*.sv)) \
                  tb/cells/ICGx1_ASAP7_75t_L.sv tests/reset_xcheck_tb.sv

# The run passes on exit 0 with the bench's closing line, so a run that
# stops early fails.
.PHONY: reset-xcheck
reset-xcheck: $(XCHECK_FILES)
	@mkdir -p $(XCHECK)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK)/files.f
	$(SIMULATE) -f $(XCHECK)/files.f --top reset_xcheck_tb -G LANES=$(LANES) --seed 1 \
	    > $(XCHECK)/reset_xcheck.log 2>&1 || { grep -E 'ERROR|FATAL|error' $(XCHECK)/reset_xcheck.log | head -20; exit 1; }
	grep '^reset_xcheck: passed' $(XCHECK)/reset_xcheck.log

# ============================================================================
# Synthesized netlist
# ============================================================================

# The kit's cell models exist for the regular Vt (_R) only, so copies of the
# netlists name the _R twin of every _L and _SL cell, which has the same
# function and pins.
XCHECK_GATE    := $(XCHECK)/gate
XCHECK_CELLS    = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
XCHECK_TOP_NETLIST   ?= $(MIE)/synth/mie.v
XCHECK_GFMUL_NETLIST ?= $(GFMUL)/synth/mie_gfmul.v

.PHONY: reset-xcheck-netlist
reset-xcheck-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_GFMUL_NETLIST) tests/reset_xcheck_tb.sv
	@mkdir -p $(XCHECK_GATE)
	test -n "$(XCHECK_CELLS)"
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(XCHECK_TOP_NETLIST) > $(XCHECK_GATE)/mie.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(XCHECK_GFMUL_NETLIST) > $(XCHECK_GATE)/mie_gfmul.v
	printf '%s\n' $(XCHECK_GATE)/mie.v $(XCHECK_GATE)/mie_gfmul.v $(sort $(wildcard rtl/models/*.sv)) \
	    $(XCHECK_CELLS) tests/reset_xcheck_tb.sv > $(XCHECK_GATE)/files.f
	$(SIMULATE) -f $(XCHECK_GATE)/files.f --top reset_xcheck_tb -D GATE_LEVEL -nospecify --seed 1 \
	    > $(XCHECK_GATE)/reset_xcheck.log 2>&1 || { grep -E 'ERROR|FATAL|error' $(XCHECK_GATE)/reset_xcheck.log | head -20; exit 1; }
	grep '^reset_xcheck: passed' $(XCHECK_GATE)/reset_xcheck.log
