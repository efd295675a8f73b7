# ============================================================================
# setup.tcl  Multiplier partition: names, paths and views
# ============================================================================

set top          mie_gfmul
set build        build/mie_gfmul
set sdc          constraints/mie_gfmul_func.sdc
set macro_lefs   {}
set macro_libs   {}

source flow/common/setup.tcl
