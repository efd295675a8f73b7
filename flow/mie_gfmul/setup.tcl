# ============================================================================
# setup.tcl  Multiplier partition: names, paths and views
# ============================================================================

set top          mie_gfmul
# Build folder of make, or build/ when a script runs by hand
set build_root   build
if {[info exists ::env(BUILD)]} {
    set build_root $::env(BUILD)
}
set build        $build_root/mie_gfmul
set sdc          constraints/mie_gfmul_func.sdc
set macro_lefs   {}
set macro_libs   {}

# Every input of the block is timed against its clock.
set asynchronous_inputs {}

source flow/common/setup.tcl
