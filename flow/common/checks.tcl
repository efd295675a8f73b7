# ============================================================================
# checks.tcl  Constraint, macro and supply checks of a placed level
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl

# Constraints of the mode under check
set mode         $::env(MODE)
set sdc          constraints/${top}_$mode.sdc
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
if {[file size $folder/check_setup.txt]} {
    lappend failures "constraints leave gaps ($folder/check_setup.txt)"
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
