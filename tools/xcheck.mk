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
