# ============================================================================
# clock_tree.tcl  Procedures that build a clock structure by query
# ============================================================================

# ============================================================================
# Places
# ============================================================================

# Centre of a pin's shape in um
proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

proc pins_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Groups pins by location: a group is halved at the median of its wider
# side while it holds more than limit pins or spans more than span um.
proc group_pins {iterms limit span} {
    if {![llength $iterms]} { return {} }
    set keyed {}
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        lappend keyed [list $x $y $iterm]
    }
    set xs [lmap entry $keyed { lindex $entry 0 }]
    set ys [lmap entry $keyed { lindex $entry 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count  [llength $iterms]
    if {$count <= $limit && ($count == 1 || max($span_x, $span_y) <= $span)} {
        return [list $iterms]
    }
    set axis   [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lmap entry [lsort -real -index $axis $keyed] { lindex $entry 2 }]
    # Whole groups on each side, so that the drivers stay full
    set groups [expr {max(2, int(ceil(double($count) / $limit)))}]
    set first  [expr {max(1, int(ceil($groups / 2.0)) * $count / $groups)}]
    concat [group_pins [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
           [group_pins [lrange $sorted $first end] $limit $span]
}

# ============================================================================
# Cells and nets
# ============================================================================

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# A new clock cell at x, y (um) whose output drives loads over a net of its
# own; its input joins the net given.
proc add_clock_cell {master name x y loads input_net} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [output_pin $inst] connect $net
    [input_pin $inst] connect $input_net
    return $inst
}

# One driver at the centre of each group; returns the drivers' input pins.
proc drive_groups {groups master prefix input_net} {
    set inputs {}
    set index  0
    foreach group $groups {
        lassign [pins_centre $group] x y
        set driver [add_clock_cell $master ${prefix}_$index $x $y $group $input_net]
        lappend inputs [input_pin $driver]
        incr index
    }
    return $inputs
}

# Copies a clock gate once for each group of its registers, each copy at
# the centre of its group with the gate's enables; registers named in early
# get groups of their own. Returns each copy's clock pin with 1 where its
# group is early. The first group keeps the gate itself.
proc copy_clock_gate {gate master limit span input_net {early {}}} {
    set block  [ord::get_db_block]
    set gated  [[$gate findITerm GCLK] getNet]
    set loads  [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set first  [lmap iterm $loads { if {[$iterm getInst] in $early} { set iterm } else continue }]
    set rest   [lmap iterm $loads { if {[$iterm getInst] ni $early} { set iterm } else continue }]
    set groups [concat [group_pins $first $limit $span] [group_pins $rest $limit $span]]
    $gate swapMaster [[ord::get_db] findMaster $master]
    set clocks {}
    set index  0
    foreach group $groups {
        lassign [pins_centre $group] x y
        if {$index == 0} {
            set copy $gate
            foreach load $loads {
                if {$load ni $group} { $load disconnect }
            }
        } else {
            set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$gate getName]_copy$index"]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
            $net setSigType CLOCK
            foreach load $group { $load connect $net }
            [$copy findITerm GCLK] connect $net
            [$copy findITerm CLK] connect $input_net
        }
        $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $copy setPlacementStatus PLACED
        lappend clocks [list [$copy findITerm CLK] [expr {[lindex $group 0] in $first}]]
        incr index
    }
    return $clocks
}

# Puts count buffers in a chain ahead of a pin, at the pin's place
proc delay_pin {iterm master count prefix} {
    lassign [pin_location $iterm] x y
    for {set step 0} {$step < $count} {incr step} {
        set net    [$iterm getNet]
        set delay  [add_clock_cell $master ${prefix}_$step $x $y [list $iterm] $net]
        set iterm  [input_pin $delay]
    }
}

# ============================================================================
# Arrivals
# ============================================================================

# Latest rising arrival at a pin in the session's time unit
proc pin_arrival {iterm} {
    set pin [get_pins [odb_pin_name $iterm]]
    get_property $pin arrival_max_rise
}

proc odb_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of the registers and macros that a clock cell's output reaches
# through buffers and gates
proc sinks_below {inst} {
    set found {}
    set queue [list [[output_pin $inst] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            if {[regexp {^(BUF|ICG)} $name]} {
                lappend queue [[output_pin $load] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Registers whose data input an input port reaches through its port buffer
# and at most depth cells
proc input_port_registers {depth} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} continue
        set nets [list [$bterm getNet]]
        for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock]} continue
                    if {[$master isSequential]} {
                        if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                        continue
                    }
                    set output [output_pin $inst]
                    if {$output ne "" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
            set nets $next
        }
    }
    lsort -unique $found
}

# ============================================================================
# Scan order by leaf
# ============================================================================

# Elements of the chain from a scan input port to its scan output port, in
# order, through any buffers that repair put on the scan wires; the buffers
# are returned too.
proc scan_chain_elements {scan_in_port} {
    set net [[[ord::get_db_block] findBTerm $scan_in_port] getNet]
    set elements {}
    set buffers  {}
    while {1} {
        lassign [scan_load $net 4] load path
        if {$load eq ""} break
        lappend elements [$load getInst]
        lappend buffers {*}$path
        set net [scan_output_net [$load getInst]]
    }
    list $elements $buffers
}

# The scan input that a net reaches, directly or through up to depth
# buffers and inverters that repair put in, with those cells
proc scan_load {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SI scan_in}} {
            return [list $iterm {}]
        }
    }
    if {$depth == 0} { return {"" {}} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lassign [scan_load [[output_pin $inst] getNet] [expr {$depth - 1}]] load path
        if {$load ne ""} { return [list $load [concat [list $inst] $path]] }
    }
    return {"" {}}
}

# Driver of the net at an element's clock pin
proc clock_leaf {element} {
    set term [$element findITerm CLK]
    if {$term eq "NULL"} { set term [$element findITerm clk] }
    set net [$term getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

# Restitches each chain in its own elements, in an order that keeps the
# registers of one clock leaf together: nearest neighbour, where a step to
# another leaf counts extra um. The chains keep their ports, their
# lengths and each synchroniser's stages together.
proc restitch_by_leaf {chains leaf_step} {
    set block [ord::get_db_block]
    set stranded {}
    foreach {scan_in_port scan_out_port} $chains {
        lassign [scan_chain_elements $scan_in_port] elements buffers
        set left {}
        foreach element $elements {
            lappend left [list $element {*}[scan_location $element] [clock_leaf $element]]
        }
        set start [scan_location [$block findBTerm $scan_in_port]]
        lassign $start x y
        set leaf ""
        set order {}
        while {[llength $left]} {
            set best 0
            set best_distance Inf
            set index 0
            foreach entry $left {
                lassign $entry element ex ey eleaf
                set distance [expr {abs($ex - $x) + abs($ey - $y)}]
                if {$eleaf ne $leaf} {
                    set distance [expr {$distance + $leaf_step * [ord::microns_to_dbu 1.0]}]
                }
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $left $best] element x y leaf
            set left [lreplace $left $best $best]
            lappend order $element
        }
        set order [pair_synchroniser_stages $order]
        if {[llength $order] != [llength $elements]} { error "clock: $scan_in_port lost elements while ordering" }
        while {[regexp {_sync\.capture|\.sync_capture} [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }
        set previous [[$block findBTerm $scan_in_port] getNet]
        foreach element $order {
            set term [scan_input_term $element]
            $term disconnect
            $term connect $previous
            set previous [scan_output_net $element]
        }
        set output [$block findBTerm $scan_out_port]
        $output disconnect
        $output connect $previous
        lassign [scan_chain_elements $scan_in_port] again
        if {[llength $again] != [llength $elements] || [$output getNet] ne $previous} {
            error "clock: $scan_in_port holds [llength $again] elements after the restitch, [llength $elements] before"
        }
        puts "clock: $scan_in_port -> $scan_out_port restitched through [llength $order] elements"
        lappend stranded {*}$buffers
    }
    # Cells of the old scan wires that now drive nothing
    set removed 0
    set stranded [lsort -unique $stranded]
    set found 1
    while {$found} {
        set found 0
        set kept {}
        foreach inst $stranded {
            set output [[output_pin $inst] getNet]
            if {[llength [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] || [llength [$output getBTerms]]} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
        set stranded $kept
    }
    puts "clock: $removed cells of the old scan wires removed"
}
