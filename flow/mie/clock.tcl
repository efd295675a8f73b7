# ============================================================================
# clock.tcl  Top clock trees, SRAM clock pins on the register tree
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl

read_db $build/place.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

set block_db     [ord::get_db_block]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins leave the net for the build and
# join the register tree afterwards.
set sram_clocks  {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {clk wclk rclk} && [$term getNet] ne "NULL"} {
            lappend sram_clocks [list $term [[$term getNet] getName]]
            $term disconnect
        }
    }
}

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

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Each SRAM clock pin (25 fF) gets a buffer of its own beside the pin, fed
# from the tree two levels above the leaves at the point nearest the SRAM.
# The pin is then clocked about one buffer earlier than the flops that drive
# its address and data, which spares hold padding at its inputs.
proc net_driver_cell {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc is_tree_buffer {inst} {
    expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

# Nets of the tree below a root net, through buffers only
proc tree_nets {root} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach term [$net getITerms] {
            set cell [$term getInst]
            if {[$term isOutputSignal] || ![is_tree_buffer $cell]} continue
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $found
}

# Input net of the buffer that drives a net, or nothing at the root
proc parent_net {net} {
    set cell [net_driver_cell $net]
    if {![is_tree_buffer $cell]} {
        return ""
    }
    return [[$cell findITerm A] getNet]
}

set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set count 0
foreach entry $sram_clocks {
    lassign $entry term root_name
    set root [$block_db findNet $root_name]
    lassign [$term getAvgXY] found sram_x sram_y

    # Feed points: nets two levels above a net that reaches registers, with
    # the buffers below them as the places where the new wire joins
    set best     ""
    set distance Inf
    foreach net [tree_nets $root] {
        set reaches_sinks 0
        foreach net_term [$net getITerms] {
            if {![$net_term isOutputSignal] && ![is_tree_buffer [$net_term getInst]]} {
                set reaches_sinks 1
            }
        }
        if {!$reaches_sinks} continue
        set level_up [parent_net $net]
        if {$level_up eq "" || $level_up eq "NULL"} continue
        set feed [parent_net $level_up]
        if {$feed eq "" || $feed eq "NULL"} {
            set feed $level_up
        }
        lassign [[[net_driver_cell $level_up] findITerm A] getAvgXY] found x y
        set here [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$here < $distance} {
            set distance $here
            set best $feed
        }
    }

    set buffer [odb::dbInst_create $block_db $sram_buffer_master sram_clock_buffer_$count]
    set net    [odb::dbNet_create $block_db sram_clock_$count]
    $net setSigType CLOCK
    $buffer setLocation $sram_x $sram_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $term connect $net
    incr count
}
global_connect
puts "clock: $count SRAM clock pins joined the register tree, each by its own buffer"
detailed_placement

# Port budgets now count from the tree's mean arrival.
set clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
tee -quiet -file $build/reports/clock_skew.txt {report_clock_skew}
report_stage clock

write_db $build/clock.odb
