# ============================================================================
# global.tcl  Multiplier partition global placement and scan chain
# ============================================================================

source flow/mie_gfmul/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

read_db $build/floorplan.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

global_placement -timing_driven -routability_driven -density 0.70

# One chain through the block; the top makes it a segment of one of its own.
stitch_scan_chain scan_in scan_out [scan_flops]

estimate_parasitics -placement
report_stage global

write_db $build/global.odb
write_def $build/global.def
