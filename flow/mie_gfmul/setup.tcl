# ============================================================================
# setup.tcl  Multiplier partition: names, paths and views
# ============================================================================

set top          mie_gfmul
set build        build/mie_gfmul
set sdc          constraints/mie_gfmul_func.sdc
set macro_lefs   {}
set macro_libs   {}

# Every input of the block is timed against its clock.
set asynchronous_inputs {}

source flow/common/setup.tcl
