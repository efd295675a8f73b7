# ============================================================================
# fast_rtl.patch  RTL changes of the 1.2 GHz speed grade
# ============================================================================
