# ============================================================================
# views.tcl  Abstract and timing view of the multiplier
# ============================================================================

source flow/mie_gfmul/setup.tcl

read_db $build/route.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
set clock_tree_built 1
read_sdc $build/views/view.sdc

# Parasitics of the routed block
set view [string tolower $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/mie_gfmul_$view.spef
read_spef $build/views/mie_gfmul_$view.spef

write_timing_model -library_name mie_gfmul_$view $build/views/mie_gfmul_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/mie_gfmul.lef
}
