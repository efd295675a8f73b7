# ============================================================================
# wires.tcl  Routing layers and wire values for estimates
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

source $platform/setRC.tcl

# Clock wires go on M5 and above, which the platform's mean value overstates.
set_wire_rc -clock -layer M5
