# ============================================================================
# repair.tcl  Electrical repair on every net
# ============================================================================

# Both modes hold scan_en and test_mode constant, so repair would leave slow
# edges on their nets, which reach every scan flop and clock gate. They are
# repaired with that case analysis lifted, and it is set again after.
proc repair_design_all_nets {} {
    set controls [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis $controls
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 $controls
    buffer_bare_inputs
}

# Input ports whose net reaches a cell other than a buffer (plain or hold
# buffer) get a buffer of
# their own in front of those cells, as the port rule of sign-off asks;
# repair can hang loads straight on a port's net while it rebuffers.
# Clock ports are left to the clock tree, whose root buffer serves them: a
# buffer here would stand as a gate in front of the tree, and the builder
# would grow a second tree behind it.
proc buffer_bare_inputs {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set added  0
    set count  0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in $clock_ports} continue
        set bare {}
        foreach term [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
                lappend bare $term
            }
        }
        if {![llength $bare]} continue
        while {[$block findInst port_buffer_$added] ne "NULL"} {
            incr added
        }
        set buffer   [odb::dbInst_create $block $master port_buffer_$added]
        set buffered [odb::dbNet_create $block port_buffer_${added}_net]
        foreach term $bare {
            $term disconnect
            $term connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr count
    }
    global_connect
    puts "repair: $count input ports buffered"
}
