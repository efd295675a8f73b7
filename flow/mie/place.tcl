# ============================================================================
# place.tcl  Top repair and legal placement
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl

read_db $build/global.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

# A buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# The shift enable and test mode are constant in both modes' constraints, so
# repair would leave slow edges on their nets, which reach every scan flop
# and clock gate; they are repaired with their case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
