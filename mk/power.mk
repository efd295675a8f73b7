# ============================================================================
# power.mk  Clock power by stage and hold cells by class
# ============================================================================

# The revision's sign-off run, whose power table the report reads, and the
# routed DEF that its configuration names
REVISION       ?= base
POWER_LEVEL     = $(if $(filter base,$(REVISION)),mie,mie_$(REVISION))
POWER_CONFIG    = signoff/$(POWER_LEVEL).toml
POWER_SIGNOFF  ?= $(BUILD)/signoff/$(POWER_LEVEL)
POWER_OWN      ?= $(BUILD)/own/$(REVISION)

.PHONY: power-report

power-report: scripts/clock_power.tcl scripts/clock_power.py
	@case "$(REVISION)" in base|final|metal|fast|quad|compact) ;; *) echo "$@: no revision $(REVISION) (base, final, metal, fast, quad or compact)"; exit 1;; esac
	$(call require_files,$(POWER_CONFIG) $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/report.json,no sign-off power table)
	@mkdir -p $(POWER_OWN)
	@rm -f $(POWER_OWN)/power_report.txt $(POWER_OWN)/clock_cells.tsv $(POWER_OWN)/hold_cells.tsv
	@layout=$$($(PYTHON) scripts/clock_power.py inputs --config $(POWER_CONFIG) --build $(BUILD)) \
	    || { echo "$@: $$layout"; exit 1; }; \
	set -- $$layout; \
	echo "DEF=$$1 BLOCK_LEF=$$2 $(LAYOUT) scripts/clock_power.tcl"; \
	DEF=$$1 BLOCK_LEF=$$2 CLOCK_CELLS=$(POWER_OWN)/clock_cells.tsv HOLD_CELLS=$(POWER_OWN)/hold_cells.tsv \
	    $(LAYOUT) scripts/clock_power.tcl > $(POWER_OWN)/clock_power.log 2>&1; \
	grep -E '^(clock_power|FAIL|Error)' $(POWER_OWN)/clock_power.log; \
	grep -q '^clock_power: passed' $(POWER_OWN)/clock_power.log || exit 1; \
	$(PYTHON) scripts/clock_power.py report --revision $(REVISION) --config $(POWER_CONFIG) --database $$1 \
	    --power-table $(POWER_SIGNOFF)/power/instances.tsv --signoff-report $(POWER_SIGNOFF)/report.json \
	    --clock-cells $(POWER_OWN)/clock_cells.tsv --hold-cells $(POWER_OWN)/hold_cells.tsv \
	    --output $(POWER_OWN)/power_report.txt

# The revision's workload power by part, from the same run and the lists of
# clock and hold cells that power-report writes
POWER_LIMITS   ?= signoff/$(if $(filter fast quad compact,$(REVISION)),mie_$(REVISION),mie).limits.toml
POWER_PARTITION ?= $(BUILD)/signoff/$(if $(filter fast,$(REVISION)),mie_gfmul_fast,mie_gfmul)

.PHONY: power-parts
power-parts: scripts/power_parts.py
	$(call require_files,$(POWER_OWN)/clock_cells.tsv $(POWER_OWN)/hold_cells.tsv,run make power-report first)
	$(PYTHON) scripts/power_parts.py --signoff $(POWER_SIGNOFF) --partition-signoff $(POWER_PARTITION) \
	    --limits $(POWER_LIMITS) --own $(POWER_OWN)
