# ============================================================================
# wires.tcl  Routing layers and wire values for estimates
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

source $platform/setRC.tcl

# The platform gives the M8 and M9 straps no resistance, which the power grid
# analysis needs; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Clock wires go on M5 and above, which the platform's mean value overstates.
set_wire_rc -clock -layer M5
