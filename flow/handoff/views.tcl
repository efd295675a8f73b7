# ============================================================================
# views.tcl  Hand-off abstract and timing view, one corner
# ============================================================================

source flow/mie/setup.tcl

# The revision's routed database and its hand-off folder
set build        $::env(REVISION_BUILD)
set handoff      $::env(HANDOFF)
set view         [string tolower $corner]

read_db $build/route.odb
set clock_tree_built 1
read_spef $handoff/mie_$view.spef

# The constraints leave out the port drivers, which the chip supplies; with
# a driver on the clock ports every arc of the view carries its delay.
read_sdc $handoff/work/view.sdc
write_timing_model -library_name mie_$view $handoff/mie_$view.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/mie.lef
}
