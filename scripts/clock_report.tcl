# ============================================================================
# clock_report.tcl  Flat clock latency, skew and SRAM clock offset
# ============================================================================

set corner       $::env(CORNER)
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set srams        {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64}
set partition    mie_gfmul

# The specification's window for the SRAM clock pins, earlier than the flops
# that drive their inputs, judged at SS where the tree is built
set offset_low   35.0
set offset_high  65.0

# ============================================================================
# Flat design
# ============================================================================

foreach vt {L SL} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]
    }
}
foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mie

# Functional clocks, driven as every input port is. core_clk runs at the
# base's period unless the speed grade's is given.
set core_period  943.0
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mgmt_clk -period 5000.0 [get_ports mgmt_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_clk mgmt_clk}]
set_propagated_clock [all_clocks]

# Each copy of the partition takes its own parasitics, behind the top's
read_spef $::env(TOP_SPEF)
set copies [get_cells -hierarchical -filter "ref_name == $partition"]
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(BLOCK_SPEF)
}
if {![llength $copies]} {
    puts "clock_report: $corner FAILED (no copy of $partition)"
    exit 1
}
puts "clock_report: $corner, [llength $copies] copies of $partition"

# ============================================================================
# Latency at each sink
# ============================================================================

# Rising arrival at a clock pin in ps, the latency of its sink
proc latency {pin} {
    set worst ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            set worst [expr {[$path arrival] * 1e12}]
        }
    }
    return $worst
}

proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}

sta::find_timing 1
set failures     {}
array set sink_latency {}
foreach clock {core_clk mgmt_clk} {
    # A tree exists when no register takes the port's net directly.
    set port_net [get_nets $clock]
    set direct   0
    set sinks    [all_registers -clock $clock -clock_pins -edge_triggered]
    foreach pin $sinks {
        if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $port_net]} {
            incr direct
        }
    }
    if {$direct} {
        puts "FAIL $clock has no clock tree yet: $direct registers on the port's net"
        puts "clock_report: $corner FAILED (no clock tree)"
        exit 1
    }

    set values {}
    foreach pin $sinks {
        set value [latency $pin]
        if {$value eq ""} {
            lappend failures "$clock: no clock arrival at [get_full_name $pin]"
            continue
        }
        set sink_latency([get_full_name $pin]) $value
        lappend values $value
    }
    if {![llength $values]} {
        lappend failures "$clock reaches no register"
        continue
    }
    lassign [statistics $values] low high mean skew
    puts [format "%-9s %-3s  %6d sinks  latency %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
        $clock $corner [llength $values] $low $high $mean $skew]
    set key [string tolower "${clock}_$corner"]
    puts [format "FIGURE clock_latency_min_ps_%s %.1f" $key $low]
    puts [format "FIGURE clock_latency_max_ps_%s %.1f" $key $high]
    puts [format "FIGURE clock_latency_mean_ps_%s %.1f" $key $mean]
    puts [format "FIGURE clock_skew_ps_%s %.1f" $key $skew]
}

# ============================================================================
# Early registers against the mean
# ============================================================================

# Rising arrival at a clock pin in ps, midway between early and late, as
# the port budgets count it
proc midway {pin} {
    set values {}
    foreach side {min max} {
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path ne "NULL"} {
                lappend values [expr {[$path arrival] * 1e12}]
            }
        }
    }
    if {[llength $values] != 2} { return "" }
    expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

# Register clock pins below a clock cell, through buffers, delay cells and
# gates
proc registers_below {cell} {
    set found {}
    set queue [get_pins -of_objects $cell -filter "direction == output"]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set owner [get_cells -of_objects $load]
            if {[regexp {^(BUF|ICG|HB)} [get_property $owner ref_name]]} {
                lappend queue {*}[get_pins -of_objects $owner -filter "direction == output"]
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

# The registers on the early taps lead the mean arrival of the top's own
# core_clk registers, the mean that the port budgets count from; the
# partitions' registers are left out of that mean, as the sign-off reads
# each partition by its timing view.
set top_values {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[llength [split [get_full_name $pin] /]] != 2} continue
    set value [midway $pin]
    if {$value ne ""} {
        lappend top_values $value
    }
}
set early_values {}
foreach tap [get_cells -quiet clock_early_tap_*] {
    foreach pin [registers_below $tap] {
        set value [midway $pin]
        if {$value eq ""} {
            lappend failures "early register [get_full_name $pin] has no clock arrival"
            continue
        }
        lappend early_values $value
    }
}
if {![llength $top_values] || ![llength $early_values]} {
    lappend failures "no early registers or no top registers on core_clk"
} else {
    set top_mean [lindex [statistics $top_values] 2]
    lassign [statistics $early_values] low high early_mean spread
    set lead [expr {$top_mean - $early_mean}]
    puts [format "early     %-3s  %6d registers  lead %5.1f ps, spread %5.1f ps, %5.1f to %5.1f ps from the mean %6.1f ps" \
        $corner [llength $early_values] $lead $spread [expr {$low - $top_mean}] [expr {$high - $top_mean}] $top_mean]
    set key [string tolower $corner]
    puts [format "FIGURE early_lead_ps_%s %.1f" $key $lead]
    puts [format "FIGURE early_spread_ps_%s %.1f" $key $spread]
}

# ============================================================================
# SRAM clock pins against their driving flops
# ============================================================================

# For each SRAM clock pin, the launching flops of the worst paths into the
# inputs that it captures, and their mean latency less that of the pin. The
# paths are taken from flops alone: where an SRAM's read data feeds its own
# write data, as the tag's does, its own paths are the worst at FF.
set flop_clocks [get_pins [array names sink_latency */CLK]]
set offsets {}
puts [format "%-62s  %7s  %7s  %6s  %7s" "SRAM clock pin" "pin_ps" "flops_ps" "paths" "earlier"]
foreach sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set inputs {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin name] ni {clk rclk wclk}} {
            lappend inputs $pin
        }
    }
    set launches [dict create]
    foreach path_end [find_timing_paths -from $flop_clocks -to $inputs -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set start  "[get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]/CLK"
        set target [$path_end target_clk_path]
        if {$target eq "NULL" || ![info exists sink_latency($start)]} continue
        dict lappend launches [get_full_name [$target pin]] $sink_latency($start)
    }
    if {![dict size $launches]} {
        lappend failures "[get_full_name $sram]: no path from a flop into its inputs"
        continue
    }
    dict for {clock_pin flops} $launches {
        set pin_latency [latency [get_pins -of_objects $sram -filter "full_name == $clock_pin"]]
        set mean   [lindex [statistics $flops] 2]
        set offset [expr {$mean - $pin_latency}]
        lappend offsets $offset
        puts [format "%-62s  %7.1f  %7.1f  %6d  %7.1f" $clock_pin $pin_latency $mean [llength $flops] $offset]
        if {$corner eq "SS" && ($offset < $offset_low || $offset > $offset_high)} {
            lappend failures [format "%s clocked %.1f ps before its flops, outside %.0f to %.0f ps" \
                $clock_pin $offset $offset_low $offset_high]
        }
    }
}
if {[llength $offsets]} {
    lassign [statistics $offsets] low high
    set key [string tolower $corner]
    puts [format "FIGURE sram_clock_offset_min_ps_%s %.1f" $key $low]
    puts [format "FIGURE sram_clock_offset_max_ps_%s %.1f" $key $high]
} else {
    lappend failures "no SRAM clock pin found"
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "clock_report: $corner FAILED ([llength $failures])"
    exit 1
}
puts "clock_report: $corner passed"
