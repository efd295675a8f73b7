# ============================================================================
# metal_bench.patch  Testbench cases of the metal revision
# ============================================================================
