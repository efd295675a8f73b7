# ============================================================================
# report.tcl  Stage reports and the figures of the runs table
# ============================================================================

# Writes the stage's timing, area and congestion reports under
# $build/reports/$stage, and one line of figures to $stage.figures
proc report_stage {stage} {
    global build
    set folder $build/reports/$stage
    file mkdir $folder

    tee -quiet -file $folder/setup_paths.txt {
        report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1
    }
    tee -quiet -file $folder/hold_paths.txt {report_checks -path_delay min -group_path_count 5 -digits 1}
    tee -quiet -file $folder/electrical.txt {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    tee -quiet -file $folder/check_setup.txt {check_setup -verbose}
    tee -quiet -file $folder/area.txt {report_design_area}
    tee -quiet -file $folder/cells.txt {report_cell_usage}

    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    set block     [ord::get_db_block]
    set core      [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set cells     0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set box [$inst getBBox]
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
        if {![$master isBlock]} {
            incr cells
        }
    }
    set figures [open $folder.figures w]
    puts $figures [format "stage %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f cells %d area_um2 %.1f utilization_pct %.1f" \
        $stage $setup_wns $setup_tns $hold_wns $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
    close $figures
    puts "figures: [string trim [exec cat $folder.figures]]"
}
