# ============================================================================
# scan.mk  Poppy run of the scan shift bench
# ============================================================================

# $(1) file list, $(2) 1 for the partition alone, $(3) chain file, $(4) log.
# Timing checks are off and the netlist runs from X. A run passes on exit 0
# with the bench's closing line, so a run that stops early fails.
scan_shift_simulate = poppy sim -f $(1) --top scan_shift_tb -G PARTITION=$(2) -nospecify \
                      --seed 1 --threads $(THREADS) +chains=$(3) > $(4) 2>&1 \
                      && grep -q '^scan_shift: passed' $(4)
