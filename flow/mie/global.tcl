# ============================================================================
# global.tcl  Top global placement and scan chains
# ============================================================================

source flow/mie/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

read_db $build/floorplan.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

global_placement -timing_driven -routability_driven -density 0.60

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 14 take the core flops and each partition's own chain as one
# segment; chain 15 takes the management flops.
set partition_netlist [open $build_root/mie_gfmul/synth/mie_gfmul.v]
set segment [regexp -all {\mDFFHQNx[123]_ASAP7_75t_} [read $partition_netlist]]
close $partition_netlist

set core_elements    {}
set mgmt_elements    {}
foreach flop [scan_flops] {
    switch [clock_port $flop] {
        core_clk { lappend core_elements $flop }
        mgmt_clk { lappend mgmt_elements $flop }
        default  { error "scan: [$flop getName] has no clock port" }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mie_gfmul"} {
        lappend core_elements $inst
    }
}

set chain 0
foreach elements [scan_partition $core_elements 15 $segment] {
    stitch_scan_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
    incr chain
}
stitch_scan_chain {scan_in[15]} {scan_out[15]} $mgmt_elements

# Legal places, so that the checks see cells on their rails
detailed_placement

estimate_parasitics -placement
report_stage global

write_db $build/global.odb
write_def $build/global.def
