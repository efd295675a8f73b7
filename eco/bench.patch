# ============================================================================
# bench.patch  Final revision cases on the frozen testbench
# ============================================================================
