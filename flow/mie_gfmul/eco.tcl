# ============================================================================
# eco.tcl  Multiplier partition timing repair behind the clock tree
# ============================================================================

source flow/mie_gfmul/setup.tcl
source flow/common/report.tcl

read_db $build/clock.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
set clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Setup at SS, hold at both corners. Hold keeps 10 ps in hand, since a block
# reads some ps worse in flat timing than alone.
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage eco

global_route -verbose -allow_congestion -congestion_report_file $build/reports/eco/congestion.rpt
estimate_parasitics -global_routing
report_stage eco_groute

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v
