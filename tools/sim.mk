# ============================================================================
# sim.mk  Testbench runs in Poppy and in Verilator
# ============================================================================

BENCH_DIR      := $(BUILD)/bench
POPPY          := poppy sim
VERILATOR      := verilator
PERIOD_NS      ?= 0.943

# Runs as sign-off names them: plusargs joined by commas. A comma that is
# not followed by a plusarg's name and its = or + separates the cases of one
# run.
BENCH_RUNS     ?= test=workload test=r1_coarse_reads,e5_sweep_traffic \
                  test=r2_expected_order,e2_chunk_mac_order,e3_next_read_order \
                  test=e1_paused_line,r3_aligned_buffers,seed=1,verilator+rand+reset+2,verilator+seed+1 \
                  test=r4_latency,e4_sweep_chunk_mac test=r5_status_codes,e6_slot_fold test=r6_abandoned_chunks test=r7_apb_resets,seed=3 \
                  test=r8_core_reset test=r9_map_writes test=r15_backpressure,seed=5 test=c2_disable_drain
GFMUL_RUNS     ?= seed=1 seed=2

BENCH_RTL       = rtl/mie_pkg.sv $(filter-out rtl/mie_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                  $(sort $(wildcard rtl/models/*.sv))
BENCH_TB       := tb/mie_bench_if.sv tb/mie_model_pkg.sv tb/mie_bench_pkg.sv tb/mie_tb.sv
BENCH_FILES     = $(BENCH_RTL) tb/cells/ICGx1_ASAP7_75t_L.sv $(BENCH_TB)
GFMUL_FILES    := rtl/mie_clock_gate.sv rtl/mie_gfmul.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
                  tb/mie_model_pkg.sv tb/mie_gfmul_tb.sv

# ============================================================================
# Run loop
# ============================================================================

# $(1) tag, $(2) runs, $(3) command that takes the plusargs last. A run
# passes only when its last line is BENCH PASS, so a crash, a hang cut by
# the watchdog or a missing file fails it.
define bench_loop
	@mkdir -p $(BENCH_DIR)/$(1)
	@failed=0; \
	for run in $(2); do \
	    plusargs="+$$(echo $$run | sed 's/,\([A-Za-z0-9_]*[=+]\)/ +\1/g') +period_ns=$(PERIOD_NS)"; \
	    seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	    log=$(BENCH_DIR)/$(1)/$$(echo $$run | tr '=,' '__').log; \
	    start=$$(date +%s.%N); \
	    timeout 600 $(3) $$plusargs > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ]; then \
	        printf '%-34s pass  %6.2f s\n' "$$run" "$$seconds"; \
	    else \
	        printf '%-34s FAIL  %6.2f s  %s\n' "$$run" "$$seconds" "$$log"; \
	        grep -m 5 -E '^ERROR|%Error' $$log | sed 's/^/    /'; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed run(s) failed"; exit 1; }
endef

# ============================================================================
# Poppy
# ============================================================================

.PHONY: bench bench-gfmul

bench: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/poppy/mie.f
	$(call bench_loop,poppy,$(BENCH_RUNS),$(POPPY) -f $(BENCH_DIR)/poppy/mie.f --top mie_tb --seed $${seed:-1})

bench-gfmul: $(GFMUL_FILES)
	@mkdir -p $(BENCH_DIR)/poppy-gfmul
	@printf '%s\n' $(GFMUL_FILES) > $(BENCH_DIR)/poppy-gfmul/gfmul.f
	$(call bench_loop,poppy-gfmul,$(GFMUL_RUNS),$(POPPY) -f $(BENCH_DIR)/poppy-gfmul/gfmul.f --top mie_gfmul_tb --seed $${seed:-1})

# ============================================================================
# Verilator, built as sign-off builds the bench
# ============================================================================

.PHONY: bench-verilator bench-gfmul-verilator

$(BENCH_DIR)/verilator/mie_tb: $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top mie_tb \
	    -Mdir $(@D)/obj -o $(abspath $@) $(BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(BENCH_DIR)/verilator-gfmul/mie_gfmul_tb: $(GFMUL_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top mie_gfmul_tb \
	    -Mdir $(@D)/obj -o $(abspath $@) $(GFMUL_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/mie_tb
	$(call bench_loop,verilator,$(BENCH_RUNS),$<)

bench-gfmul-verilator: $(BENCH_DIR)/verilator-gfmul/mie_gfmul_tb
	$(call bench_loop,verilator-gfmul,$(GFMUL_RUNS),$<)
