# ============================================================================
# verify.mk  Equivalence and reset checks of both levels
# ============================================================================

# After flow.mk, whose paths these fragments use
include tools/equiv.mk
include tools/xcheck.mk
