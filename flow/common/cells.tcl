# ============================================================================
# cells.tcl  Cells that synthesis and repair leave alone
# ============================================================================

# The list comes from make, which gives synthesis the same one.
set_dont_use $::env(DONT_USE)
