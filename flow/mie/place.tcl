# ============================================================================
# place.tcl  Top repair and legal placement
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl
source flow/common/repair.tcl

read_db $build/spares.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

# A buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

repair_design_all_nets
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place

# Congestion read from global routes
global_route -verbose -allow_congestion -congestion_report_file $build/reports/place/congestion.rpt
estimate_parasitics -global_routing
report_stage place_groute

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
