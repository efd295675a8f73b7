# ============================================================================
# checks.tcl  Constraint, macro and supply checks of a placed level
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl

# Constraints of the mode under check, by default the level's own; the
# speed grade's top names its stem (mie_fast).
set mode         $::env(MODE)
set sdc_stem     $top
if {[info exists ::env(SDC_STEM)]} {
    set sdc_stem $::env(SDC_STEM)
}
set sdc          constraints/${sdc_stem}_$mode.sdc
if {$mode ne "func"} {
    set asynchronous_inputs {}
}

read_db $build/$::env(STAGE_INPUT).odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc
estimate_parasitics -placement

set folder       $build/reports/checks_$mode
set failures     {}
file mkdir $folder

# ============================================================================
# Constraints
# ============================================================================

# Every endpoint timed, every output with a delay, one clock a register,
# no loop
tee -quiet -file $folder/check_setup.txt {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
        -generated_clocks -no_output_delay
}

# A macro whose every clock pin is driven by a clock gate held closed by the
# mode's constants, as the SRAM gates are by scan_en in shift, takes no clock
# in that mode; its clock pins and the endpoints on its inputs are no gap.
proc stopped_macro {name} {
    set clock_pins [get_pins -quiet $name/* -filter "is_clock == 1"]
    if {![llength $clock_pins]} { return 0 }
    foreach pin $clock_pins {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1 || ![string match ICG* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            return 0
        }
        set gate [get_full_name [get_cells -of_objects $drivers]]
        foreach enable {ENA SE} {
            if {[sta::pin_sim_logic_value [get_pins $gate/$enable]] ne "0"} { return 0 }
        }
    }
    return 1
}

proc fed_by_stopped_macros {pin} {
    set starts [get_fanin -to [get_pins $pin] -startpoints_only -flat]
    if {![llength $starts]} { return 0 }
    foreach start $starts {
        set owner [file dirname [get_full_name $start]]
        if {$owner eq "." || ![stopped_macro $owner]} { return 0 }
    }
    return 1
}

set gaps 0
set stopped 0
set section ""
set setup_file [open $folder/check_setup.txt]
foreach line [split [read $setup_file] "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} continue
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
        if {[string trim $line] ne ""} { incr gaps }
        continue
    }
    set owner [file dirname $pin]
    if {$section in {{unclocked register/latch pins} {unconstrained endpoints}} && $owner ne "." &&
        [llength [get_cells -quiet $owner]] && [stopped_macro $owner]} {
        incr stopped
        continue
    }
    # An endpoint that only such macros reach, such as the position
    # multiplier's powers from the position-power SRAM
    if {$section eq {unconstrained endpoints} && [fed_by_stopped_macros $pin]} {
        incr stopped
        continue
    }
    incr gaps
}
close $setup_file
if {$gaps} {
    lappend failures "constraints leave gaps ($folder/check_setup.txt)"
}
if {$stopped} {
    puts "checks: $stopped pins of macros whose clock gates the mode holds closed are left out"
}

# Every input with a delay, but for the asynchronous ones that a
# set_max_delay bounds instead
tee -quiet -file $folder/input_delays.txt {check_setup -verbose -no_input_delay}
set inputs_file [open $folder/input_delays.txt]
foreach line [split [read $inputs_file] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $asynchronous_inputs} {
        lappend failures "input $port has no delay"
    }
}
close $inputs_file

# Slack of the mode, for the record
set figures [open $folder/slack.figures w]
puts $figures [format "mode %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode [worst_slack -max] [worst_slack -min]]
close $figures

# ============================================================================
# Macros
# ============================================================================

set block        [ord::get_db_block]
set core         [$block getCoreArea]
set grid         [[ord::get_db_tech] getManufacturingGrid]
set macros       {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [string compare $name [$other getName]] < 0 &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin on a net of its kind, and each supply net one connected
# grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend failures "$open_pins supply pins without a supply net of their kind"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $folder/grid_$net.rpt} message]} {
        lappend failures "$net grid: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================

set verdict [open $folder/verdict.txt w]
foreach failure $failures {
    puts "checks: FAIL $failure"
    puts $verdict "FAIL $failure"
}
close $verdict
if {[llength $failures]} {
    exit 1
}
puts "checks: $top $mode passed ([llength $macros] macros)"
