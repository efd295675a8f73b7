# ============================================================================
# rtl.patch  Key rotation of the final revision on the frozen RTL
# ============================================================================
