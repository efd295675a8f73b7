# ============================================================================
# clock_layers.tcl  laypnr layer range for the upper clock nets
# ============================================================================

# The trunk, centre and region nets, which the top's clock stage names in
# upper_nets, are routed on M6 and M7 beside their wide rule. OpenROAD has no
# per-net layer range; laypnr's set_net_routing gives one.
set_net_routing -layers M6-M7 [get_nets $upper_nets]
