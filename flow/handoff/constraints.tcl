# ============================================================================
# constraints.tcl  Hand-off constraints of one mode
# ============================================================================

source flow/mie/setup.tcl

set build        $::env(REVISION_BUILD)
set handoff      $::env(HANDOFF)
set mode         $::env(MODE)
# The base's constraints, or the speed grade's (mie_fast)
set sdc_stem     mie
if {[info exists ::env(SDC_STEM)]} {
    set sdc_stem $::env(SDC_STEM)
}

read_db $build/route.odb
read_spef $handoff/mie_ss.spef

# The port delays refer to a register near the mean clock arrival of the
# routed tree, which the constraints find when they are read; the written
# copy names that register and needs no script of the flow.
set clock_tree_built 1
read_sdc constraints/${sdc_stem}_$mode.sdc
write_sdc -no_timestamp $handoff/mie_$mode.sdc
