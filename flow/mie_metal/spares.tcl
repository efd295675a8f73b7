# ============================================================================
# spares.tcl  Binding of new logic to placed spare cells
# ============================================================================

# Centre of an instance, in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Free spares by master: cells named spare_* other than the holding ties,
# whose output is open and whose inputs, a flop's clock aside, all sit on a
# holding tie
proc free_spares {} {
    set free [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_hold $name]} continue
        set open 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set open 0
            }
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
                if {$driver eq "" || ![string match spare_*_hold [[$driver getInst] getName]]} {
                    set open 0
                }
            }
        }
        if {$open} {
            dict lappend free [[$inst getMaster] getName] $inst
        }
    }
    return $free
}

# Location of what drives a net: its driving pin's instance, or its port
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    error "metal: net [$net getName] has no driver"
}

# Net of the block by name, or an error that names it
proc block_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal: the start has no net $name"
    }
    return $net
}

# Nearest free spare of a master to a place within the reach, taken from the
# free list, and for a flop clocked from the given port; the binding stops
# with the cell and the place where none is.
proc take_spare {master place reach what {clock ""}} {
    upvar #0 metal_free free
    set best ""
    set best_distance Inf
    if {[dict exists $free $master]} {
        foreach inst [dict get $free $master] {
            if {$clock ne "" && [clock_port $inst] ne $clock} continue
            set distance [manhattan $place [inst_centre $inst]]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    set where [format "(%.1f, %.1f) um" {*}$place]
    if {$best eq ""} {
        error "metal: no free $master left for $what at $where"
    }
    if {$best_distance > $reach} {
        error [format "metal: no free %s within %.1f um of %s for %s, the nearest is %s at %.1f um" \
                   $master $reach $where $what [$best getName] $best_distance]
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return [list $best $best_distance]
}

# Moves an instance's pin from its net to another one. The holding ties'
# nets are dont_touch against repair, which a rewire by hand does not
# concern, so that mark is lifted for the move and set again.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set marked {}
    foreach item [list $old $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend marked $item
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach item $marked {
        $item setDoNotTouch 1
    }
}
