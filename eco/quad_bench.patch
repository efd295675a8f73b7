# ============================================================================
# quad_bench.patch  Testbench changes of the four-lane derivative
# ============================================================================
