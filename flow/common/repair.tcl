# ============================================================================
# repair.tcl  Electrical repair on every net
# ============================================================================

# Both modes hold scan_en and test_mode constant, so repair would leave slow
# edges on their nets, which reach every scan flop and clock gate. They are
# repaired with that case analysis lifted, and it is set again after.
proc repair_design_all_nets {} {
    set controls [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis $controls
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 $controls
}
