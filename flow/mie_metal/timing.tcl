# ============================================================================
# timing.tcl  Slack by corner and paths through the metal change
# ============================================================================

# Expects the routed top with its parasitics; writes timing_$timing_label
# under $build/reports/metal.
file mkdir $build/reports/metal
set timing_file $build/reports/metal/timing_$timing_label.txt
set timing_out [open $timing_file w]

# ============================================================================
# Worst slack by corner
# ============================================================================

foreach view_corner $corners {
    set corner_options {}
    if {[llength $corners] > 1} {
        set corner_options [list -corner $view_corner]
    }
    set setup [worst_slack -max {*}$corner_options]
    set hold  [worst_slack -min {*}$corner_options]
    set line [format "%-6s %-3s setup_wns_ps %7.1f hold_wns_ps %7.1f" $timing_label $view_corner $setup $hold]
    puts $timing_out $line
    puts "timing: $line"
}
close $timing_out

# ============================================================================
# Paths through the change
# ============================================================================

# The result handshakes' ready inputs and the registers that the change
# feeds; in the start the same endpoints give the comparison.
set endpoints {}
foreach name $timing_registers {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
    if {[llength $pin]} {
        lappend endpoints $pin
    }
}
sta::redirect_file_append_begin $timing_file
foreach port {mac_ready vfy_ready} {
    report_checks -from [get_ports $port] -path_delay max -group_path_count 1 -digits 1 -fields {slew cap fanout}
}
if {[llength $endpoints]} {
    report_checks -to $endpoints -path_delay max -group_path_count 4 -endpoint_path_count 1 -digits 1 \
        -fields {slew cap fanout}
    report_checks -to $endpoints -path_delay min -group_path_count 4 -endpoint_path_count 1 -digits 1
}
sta::redirect_file_end
