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

# One chain from scan_in_port through the elements to scan_out_port. The
# scan output port loses the constant that the netlist tied it to.
proc stitch_scan_chain {scan_in_port scan_out_port elements} {
    set block    [ord::get_db_block]
    set input    [$block findBTerm $scan_in_port]
    set output   [$block findBTerm $scan_out_port]
    set order    [scan_order $elements [scan_location $input]]

    set previous [port_net $scan_in_port]
    foreach element $order {
        set term [scan_input_term $element]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
        $term connect $previous
        set previous [scan_output_net $element]
    }

    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $output connect $previous
    puts "scan: $scan_in_port -> $scan_out_port through [llength $order] elements"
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
