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

# ============================================================================
# Port references by corner
# ============================================================================

# Clock pin of the rising-edge register nearest the clock's mean arrival at
# one corner, the register that a session with that corner alone takes as
# the reference of the clock's port delays. Ties go to the first name.
proc corner_reference {clock corner} {
    set head  "($clock ^) r "
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
        lappend times [list [get_full_name $pin] [expr {($early + $late) / 2}] $pin]
    }
    if {![llength $times]} { error "corner_reference: no register of $clock has an arrival at $corner" }
    set mean   [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 1 }]] / [llength $times]}]
    set ranked [lmap entry $times { list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry }]
    set best   [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts [format "repair: %s at %s, mean %.2f, reference %s %.2f from it" $clock $corner $mean [lindex $best 1] [lindex $best 0]]
    return [lindex $best 3]
}

# Each input's earliest data counted from the reference register of the
# corner as well. A session with several corners takes one register for all
# of them, nearest the mean at every corner, while the sign-off, a corner at
# a time, takes each corner's own. The delays are added, not replaced, since
# OpenSTA can't replace a delay that has a reference pin: the earlier of the
# two references binds hold, at the cost of a little pessimism at the other
# corners.
proc reference_inputs_at {corner file} {
    write_sdc $file
    set channel [open $file]
    set groups  [dict create]
    foreach line [split [read $channel] \n] {
        if {![string match "set_input_delay *" $line] || [string first " -min " $line] < 0} continue
        if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(.+)\}\]$} $line -> delay clock port]} {
            close $channel
            error "reference_inputs_at: unparsed line: $line"
        }
        dict lappend groups [list $clock $delay] $port
    }
    close $channel
    if {![dict size $groups]} { error "reference_inputs_at: no minimum input delay in $file" }
    set references [dict create]
    dict for {key ports} $groups {
        lassign $key clock delay
        if {![dict exists $references $clock]} { dict set references $clock [corner_reference $clock $corner] }
        set_input_delay $delay -clock $clock -reference_pin [dict get $references $clock] -min -add_delay [get_ports $ports]
        puts "repair: [llength $ports] inputs of $clock at $delay also from the $corner reference"
    }
}
