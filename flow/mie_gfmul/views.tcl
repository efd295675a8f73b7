# ============================================================================
# views.tcl  Abstract and timing view of the multiplier
# ============================================================================

source flow/mie_gfmul/setup.tcl

read_db $build/eco.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
set clock_tree_built 1
read_sdc $build/views/view.sdc
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name mie_gfmul_$view $build/views/mie_gfmul_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/mie_gfmul.lef
}
