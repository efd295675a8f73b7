# ============================================================================
# rails.tcl  Supply nets, rails and M5 pickup straps
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name $grid -voltage_domains CORE -pins $grid_pins

# Rails on the cell rows
add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins

# The rails run east to west like the M8 straps, so vertical M5 straps pick
# them up and carry them to the mesh above, at the level's own pitch. They
# reach the die edge, or the rails of the outermost rows, where the port
# buffers stand, join no strap.
add_pdn_stripe -grid $grid -layer M5 -width 0.12 -pitch $strap_pitch -offset 1.35 -extend_to_boundary

add_pdn_connect -grid $grid -layers {M1 M2}
add_pdn_connect -grid $grid -layers {M2 M5}
