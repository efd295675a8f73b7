# ============================================================================
# clock.tcl  Top clock trees, SRAM clock pins 50 ps early
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl

read_db $build/place.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

# ============================================================================
# SRAM clock pins
# ============================================================================

# The SRAM clock pins stay on the register tree, 50 ps before the flops that
# drive their inputs: the latency set on them is built as skew by the
# builder's option in the layout tool's hook, and taken off once built.
set sram_offset  50.0
set sram_pins    {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin name] in {clk rclk wclk}} {
            lappend sram_pins $pin
        }
    }
}
set_clock_latency -$sram_offset $sram_pins

# ============================================================================
# Trees
# ============================================================================

# LVT buffers. Bounds on skew and slew that only the layout tool in use
# takes come from its hook.
set clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)] && $::env(CLOCK_TREE_HOOK) ne ""} {
    source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$clock_tree_options
unset_clock_latency $sram_pins
detailed_placement

# ============================================================================
# SRAM clock offsets as built
# ============================================================================

# For each SRAM clock pin, the mean latency of the flops that launch the
# eight worst paths into each input it captures, less its own. The register
# file's read clock captures the r* pins, its write clock the w* pins.
estimate_parasitics -placement
proc launch_latency {inputs} {
    set arrivals {}
    foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set cell [get_cells -of_objects [get_property $path startpoint]]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {[llength $clock_pin]} {
            lappend arrivals [get_property $clock_pin arrival_max_rise]
        }
    }
    expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}
}

file mkdir $build/reports/clock
set offsets [open $build/reports/clock/sram_offsets.txt w]
foreach pin $sram_pins {
    set clock_name [get_property $pin name]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        set name [get_property $input name]
        if {$name in {clk rclk wclk}} continue
        if {$clock_name ne "clk" && [string index $name 0] ne [string index $clock_name 0]} continue
        lappend inputs $input
    }
    set latency [get_property $pin arrival_max_rise]
    set launch  [launch_latency $inputs]
    puts $offsets [format "%-72s pin %6.1f ps  flops %6.1f ps  earlier by %5.1f ps" \
        [get_full_name $pin] $latency $launch [expr {$launch - $latency}]]
}
close $offsets

# Port budgets now count from the tree's mean arrival.
set clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
tee -quiet -file $build/reports/clock_skew.txt {report_clock_skew}
report_stage clock

write_db $build/clock.odb
