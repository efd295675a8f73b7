# ============================================================================
# views.tcl  Abstract and timing view of the placed multiplier
# ============================================================================

source flow/mie_gfmul/setup.tcl

read_db $build/place.odb
source flow/common/wires.tcl
read_sdc $build/views/view.sdc
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name mie_gfmul_$view $build/views/mie_gfmul_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/mie_gfmul.lef
}
