# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name, with its enable on scan_enable. The scan input stays open until
# the chains are stitched after global placement.
proc swap_scan_flops {scan_enable} {
    set db       [ord::get_db]
    set block    [ord::get_db_block]
    set enable   [$block findNet $scan_enable]
    set swapped  0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $term] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped to SDFH"
    return $swapped
}

# Centre of an instance or of a port's first pin, in database units
proc scan_location {item} {
    if {[$item getObjectType] eq "dbBTerm"} {
        set box [[lindex [$item getBPins] 0] getBBox]
    } else {
        set box [$item getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour order of the elements, starting next to the scan input.
# An element is an instance; its location decides its place in the chain.
proc scan_order {elements start} {
    set left {}
    foreach element $elements {
        lappend left [list $element {*}[scan_location $element]]
    }
    lassign $start x y
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $entry 0]
        lassign [lrange $entry 1 2] x y
    }
    return $order
}

# Net on a port, made if the port has none
proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# Output net of a chain element: QN of a flop, or the scan_out pin of a
# hardened block that carries its own segment
proc scan_output_net {element} {
    set block [ord::get_db_block]
    set term [$element findITerm QN]
    if {$term eq "NULL"} {
        set term [$element findITerm scan_out]
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$element getName]_scan_out"]
        $term connect $net
    }
    return $net
}

proc scan_input_term {element} {
    set term [$element findITerm SI]
    if {$term eq "NULL"} {
        set term [$element findITerm scan_in]
    }
    return $term
}

# Removes the buffers and tie cells left driving a net that nothing reads,
# back to the first cell that still has a reader
proc drop_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set readers 0
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                incr readers
            }
        }
        if {$readers || $driver eq ""} {
            return
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![string match BUF* $master] && ![string match TIE* $master]} {
            return
        }
        set input [$cell findITerm A]
        set next "NULL"
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $next
    }
}

# One chain from scan_in_port through the elements to scan_out_port. The
# ports and block scan inputs lose the constants that the netlist tied them
# to. A chain never ends on a synchroniser's first stage.
proc stitch_scan_chain {scan_in_port scan_out_port elements} {
    set block    [ord::get_db_block]
    set input    [$block findBTerm $scan_in_port]
    set output   [$block findBTerm $scan_out_port]
    set order    [scan_order $elements [scan_location $input]]
    # Each synchroniser's first stage is followed by its own second stage, so
    # that its output feeds that flop alone. First stages left at the end
    # move to the start one by one, since the next element can be one too.
    set order [pair_synchroniser_stages $order]
    set moved 0
    while {$moved < [llength $order] &&
           [regexp {_sync\.capture|\.sync_capture} [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        incr moved
    }

    set previous [port_net $scan_in_port]
    foreach element $order {
        set term [scan_input_term $element]
        set tied [$term getNet]
        if {$tied ne "NULL"} {
            $term disconnect
            drop_dead_drivers $tied
        }
        $term connect $previous
        set previous [scan_output_net $element]
    }

    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        drop_dead_drivers $tied
    }
    $output connect $previous
    puts "scan: $scan_in_port -> $scan_out_port through [llength $order] elements"
    return $order
}

# Moves the second stage of each synchroniser (q of mie_sync, sync_second of
# mie_reset_sync) right behind its first stage, where both are in the order
proc pair_synchroniser_stages {order} {
    set names [lmap element $order { $element getName }]
    foreach element $order {
        set name [$element getName]
        if {![regexp {^(.*)(\.capture|\.sync_capture)(\$.*)$} $name -> prefix stage suffix]} continue
        set second_name [expr {$stage eq ".capture" ? "$prefix.q$suffix" : "$prefix.sync_second$suffix"}]
        set second_index [lsearch -exact $names $second_name]
        if {$second_index < 0} continue
        set second [lindex $order $second_index]
        set order [lreplace $order $second_index $second_index]
        set names [lreplace $names $second_index $second_index]
        set first_index [lsearch -exact $names $name]
        set order [linsert $order [expr {$first_index + 1}] $second]
        set names [linsert $names [expr {$first_index + 1}] $second_name]
    }
    return $order
}

# Scan flops of the design, as instances
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Driving output of a net, or nothing
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Clock port that reaches an element's clock pin, back through clock gates,
# buffers and inverters
proc clock_port {element} {
    set term [$element findITerm CLK]
    if {$term eq "NULL"} {
        set term [$element findITerm clk]
    }
    set net [$term getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Shares the elements out over chains of equal weight, in stripes from west
# to east. A flop weighs one, a hardened block its own flops. A block that
# would overfill a chain opens the next one.
proc scan_partition {elements count block_weight} {
    set weighted {}
    set total 0
    foreach element $elements {
        set weight 1
        if {[$element findITerm SI] eq "NULL"} {
            set weight $block_weight
        }
        lappend weighted [list [lindex [scan_location $element] 0] $weight $element]
        incr total $weight
    }
    set chains  {}
    set chain   {}
    set filled  0
    set pending {}
    foreach entry [lsort -integer -index 0 $weighted] {
        lassign $entry x weight element
        set index [llength $chains]
        set quota [expr {round(($index + 1) * $total / double($count)) - round($index * $total / double($count))}]
        if {$weight > 1 && $filled + $weight > $quota && $index < $count - 1} {
            lappend pending $element
            continue
        }
        lappend chain $element
        incr filled $weight
        if {$filled >= $quota && $index < $count - 1} {
            lappend chains $chain
            set chain {}
            set filled 0
            foreach block $pending {
                lappend chain $block
                incr filled $block_weight
            }
            set pending {}
        }
    }
    lappend chains [concat $chain $pending]
    return $chains
}
