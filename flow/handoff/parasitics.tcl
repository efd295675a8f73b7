# ============================================================================
# parasitics.tcl  Hand-off parasitics of the routed top, one corner
# ============================================================================

source flow/mie/setup.tcl
source flow/common/lefs.tcl

# The revision's final DEF, which the GDS is streamed from
set build        $::env(REVISION_BUILD)
set handoff      $::env(HANDOFF)

read_def $build/final/$top.def

# The platform's via resistances, which extraction reads from the cut layers
source flow/common/wires.tcl

# The kit's extraction rules hold one process corner, so every corner's
# parasitics come from that one model.
set view         [string tolower $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/mie_$view.spef
