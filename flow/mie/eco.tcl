# ============================================================================
# eco.tcl  Top timing repair behind the clock tree
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl
source flow/common/repair.tcl
source flow/common/scan.tcl
source flow/common/clock_tree.tcl

read_db $build/clock.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
set clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# The spare flops hang on their clock leaves now, and are held from here on
# like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Setup at SS, hold at both corners, with 5 ps in hand. The kit's hold
# buffers (HB*), barred elsewhere for their pins, pad the port and SRAM
# inputs at a fraction of the cells that plain buffers need, and the repair
# may add as many as half the design's cells, since every input port's
# register takes its hold from the mean arrival.
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
# The input ports' earliest data counts from one reference register, and the
# partitions' clock pins lie at the far end of long clock wires: the
# estimates place both up to 10 ps from the extracted arrival. The routing
# stage ends with a hold repair on its own extraction, so the registers
# behind the ports and the partitions' inputs are repaired here with only
# 3 ps more uncertainty, and the first register of each chain, which takes
# its scan input over a wire from the east edge, with 5 ps more; 10 and
# 20 ps, as in release 1.2, cost about 550 hold cells in the base.
set early_clocks [port_register_clocks]
set head_clocks  [scan_head_clocks]
set_clock_uncertainty -hold 11.0 $early_clocks
set_clock_uncertainty -hold 13.0 $head_clocks
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
set_clock_uncertainty -hold 8.0 [concat $early_clocks $head_clocks]
repair_design_all_nets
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
