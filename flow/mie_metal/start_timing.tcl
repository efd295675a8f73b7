# ============================================================================
# start_timing.tcl  Slack of the start, for comparison with the change
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl

read_db $::env(METAL_START)
source flow/common/wires.tcl
set clock_tree_built 1
read_sdc $sdc
source $::env(METAL_PLAN)

# The start's own extraction, read as route.tcl reads it
foreach view_corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $view_corner $::env(METAL_START_SPEF)
    } else {
        read_spef $::env(METAL_START_SPEF)
    }
}

set timing_label final
set timing_registers {}
foreach register $metal_registers {
    if {[dict get $register kind] eq "changed"} {
        lappend timing_registers [dict get $register name]
    }
}
source flow/mie_metal/timing.tcl
