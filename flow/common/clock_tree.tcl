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

# Clock input of a clock cell: a gate's CLK, a buffer's only input
proc clock_input {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL"} { return $iterm }
    input_pin $inst
}

# Clock gates whose output reaches an SRAM's clock pin
proc sram_clock_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isBlock] && [string match fake* [$master getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# A name without brackets and dots, for the cells and nets named after an
# instance
proc plain_name {inst} {
    string map {. _ [ {} ] {} \\ {}} [$inst getName]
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

# Splits a clock gate into copies, one for each group of its registers of
# up to limit registers within span um, with leaves of their own below each
# copy; registers named in early get groups of their own. The first group
# keeps the gate itself. Returns each copy with 1 where its group is early.
proc split_clock_gate {gate master limit span leaf_master leaf_limit leaf_span input_net early} {
    global gate_leaf_serial
    set block  [ord::get_db_block]
    set gated  [[$gate findITerm GCLK] getNet]
    set loads  [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set first  [lmap iterm $loads { if {[$iterm getInst] in $early} { set iterm } else continue }]
    set rest   [lmap iterm $loads { if {[$iterm getInst] ni $early} { set iterm } else continue }]
    set groups [concat [group_pins $first $limit $span] [group_pins $rest $limit $span]]
    $gate swapMaster [[ord::get_db] findMaster $master]
    set copies {}
    set index  0
    foreach group $groups {
        lassign [pins_centre $group] x y
        set is_early [expr {[lindex $group 0] in $first}]
        if {$index == 0} {
            set copy $gate
            set net  $gated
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
            [$copy findITerm GCLK] connect $net
            [$copy findITerm CLK] connect $input_net
            foreach load $group { $load connect $net }
        }
        $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $copy setPlacementStatus PLACED
        set prefix [expr {$is_early ? "clock_gate_leaf_early" : "clock_gate_leaf"}]
        drive_groups [group_pins $group $leaf_limit $leaf_span] $leaf_master ${prefix}_[incr gate_leaf_serial] $net
        lappend copies [list $copy $is_early]
        incr index
    }
    return $copies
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

# Mean arrival at the flops that launch the worst paths into the inputs of
# the SRAMs whose clock pins are given. The paths are taken from flops alone,
# as the clock report takes them: paths from the partitions' outputs are the
# worst into the accumulators, and leave too few flops to judge by.
proc launch_arrival {clock_pins} {
    set inputs {}
    foreach clock_pin $clock_pins {
        set clock_name [[$clock_pin getMTerm] getName]
        foreach input [get_pins -of_objects [get_cells [[$clock_pin getInst] getName]] -filter "direction == input"] {
            set name [get_property $input name]
            if {$name in {clk rclk wclk}} continue
            if {$clock_name ne "clk" && [string index $name 0] ne [string index $clock_name 0]} continue
            lappend inputs $input
        }
    }
    set flop_clocks [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "name == CLK"]
    set arrivals {}
    foreach path [find_timing_paths -from $flop_clocks -to $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set cell [get_cells -of_objects [get_property $path startpoint]]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {[llength $clock_pin]} {
            lappend arrivals [get_property $clock_pin arrival_max_rise]
        }
    }
    mean $arrivals
}

# The delay cells of the chain that ends at a pin, nearest first
proc delay_chain {iterm} {
    set chain {}
    while {1} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set iterm [input_pin [$driver getInst]]
    }
    return $chain
}

# Where a new delay cell goes ahead of a pin: ahead of the small buffer that
# the balance puts next to a driver, so that the buffer keeps driving it
proc delay_entry {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [string match clock_delay_*_end_* [[$driver getInst] getName]]} {
        return [input_pin [$driver getInst]]
    }
    return $iterm
}

# Shortens the chain of delay cells that ends at a pin by one step: its
# nearest hold buffer above the smallest steps down one size, about 10 ps at
# SS, or else its nearest smallest hold buffer, or else its nearest cell, is
# bypassed. Returns the nets whose pins changed, none where no delay cell
# drives the pin.
proc shorten_delay {iterm} {
    set chain [delay_chain $iterm]
    if {![llength $chain]} { return {} }
    foreach inst $chain {
        if {[regexp {^HB([234])xp67(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size suffix]} {
            set nets [list [[[input_pin $inst] getNet] getName] [[[output_pin $inst] getNet] getName]]
            $inst swapMaster [[ord::get_db] findMaster HB[expr {$size - 1}]xp67$suffix]
            return $nets
        }
    }
    set index 0
    foreach inst $chain {
        if {[string match HB1xp67* [[$inst getMaster] getName]]} break
        incr index
    }
    if {$index == [llength $chain]} { set index 0 }
    set inst [lindex $chain $index]
    set load [expr {$index == 0 ? $iterm : [input_pin [lindex $chain [expr {$index - 1}]]]}]
    set nets [list [[[input_pin $inst] getNet] getName]]
    remove_delay $load
    return $nets
}

# Bypasses the clock delay cell that drives a pin, if one does
proc remove_delay {iterm} {
    set input_net [$iterm getNet]
    set driver    [[net_driver $input_net] getInst]
    if {![string match clock_delay_* [$driver getName]]} { return 0 }
    set upstream  [[input_pin $driver] getNet]
    $iterm disconnect
    $iterm connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $input_net
    return 1
}

# Brings each SRAM gate's pin towards the middle of the window before its
# launching flops, on the placement estimate: a delay cell is added ahead of
# a pin that leads by too much and the cell ahead of a pin that leads by too
# little is shortened, one step a round. A step is 10 to 15 ps, so a pin is
# left alone within 4 ps of the window's
# edges; a narrower band lets a pin swing from one side to the other.
proc trim_sram_taps {low high master rounds} {
    set block  [ord::get_db_block]
    set middle [expr {($low + $high) / 2.0}]
    set band   [expr {($high - $low) / 2.0 - 4.0}]
    for {set round 0} {$round < $rounds} {incr round} {
        set added   0
        set removed 0
        set leads   {}
        foreach inst [sram_clock_gates] {
            set pins [sinks_below $inst]
            set lead [expr {[launch_arrival $pins] - [mean [lmap pin $pins { pin_arrival $pin }]]}]
            lappend leads $lead
            if {abs($lead - $middle) <= $band} continue
            if {$lead > $middle} {
                delay_pin [delay_entry [clock_input $inst]] $master 1 clock_delay_trim_[plain_name $inst]_$round
                incr added
            } elseif {[llength [shorten_delay [clock_input $inst]]]} {
                incr removed
            }
        }
        puts [format "clock: SRAM pins %.1f to %.1f ps ahead, round %d, %d delay cells added, %d shortened" \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $round $added $removed]
        detailed_placement
        estimate_parasitics -placement
    }
}

# One change of a delay cell ahead of each SRAM gate whose pin lies outside
# low to high ps before its launching flops, on the parasitics in use: a
# pin too early gets a cell, large or small for the excess over the middle,
# and the cell ahead of a pin too late is shortened. Returns the nets whose
# pins changed, for the router.
proc move_sram_pins {low high large small} {
    set block  [ord::get_db_block]
    set middle [expr {($low + $high) / 2.0}]
    set leads {}
    set moves {}
    foreach inst [sram_clock_gates] {
        set pins [sinks_below $inst]
        set lead [expr {[launch_arrival $pins] - [mean [lmap pin $pins { pin_arrival $pin }]]}]
        lappend leads $lead
        if {$lead > $high} {
            lappend moves [list $inst [expr {$lead - $middle > 17.0 ? $large : $small}]]
        } elseif {$lead < $low} {
            lappend moves [list $inst remove]
        }
    }
    puts [format "clock: SRAM pins %.1f to %.1f ps ahead on the extracted wires, %d to move" \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $moves]]
    global sram_move_serial
    set nets {}
    foreach move $moves {
        lassign $move inst master
        set input [clock_input $inst]
        if {$master eq "remove"} {
            # A cell that steps down keeps its place, but its pins move.
            lappend nets {*}[shorten_delay $input]
        } else {
            set entry [delay_entry $input]
            lappend nets [[$entry getNet] getName]
            delay_pin $entry $master 1 clock_delay_late_[plain_name $inst]_[incr sram_move_serial]
            lappend nets [[$entry getNet] getName]
        }
    }
    return [lsort -unique $nets]
}

# Clock pins of the registers on core_clk's port paths, those that an input
# port reaches and those that reach an output port through at most depth
# cells, as the sign-off's window for port registers takes them; clock gates
# on those paths are not port registers
proc port_path_clock_pins {depth} {
    set patterns {wrd_* rdd_* pad_* exp_* mac_* vfy_*}
    set found    [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { set matched 1 }
        }
        if {!$matched} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets    [list $net]
        set seen    [dict create]
        for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                    set clock [$inst findITerm CLK]
                    if {[$master isSequential] && $clock ne "NULL"} {
                        dict set found [$inst getName] $clock
                        continue
                    }
                    if {$forward} {
                        set output [output_pin $inst]
                        if {$output ne "" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    } else {
                        foreach input [$inst getITerms] {
                            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}

# Delays the clock drivers whose port-path registers arrive more than band
# ahead of the port registers' mean arrival, or of the mean over all of
# centre_clock's registers where that is given, by one delay cell ahead of
# each such driver: small for a shortfall of up to its own step, large
# beyond. Returns the nets whose pins changed.
proc trim_port_window {band small small_step large {centre_clock ""}} {
    set pins     [port_path_clock_pins 4]
    set arrivals [dict create]
    set groups   [dict create]
    foreach pin $pins {
        set arrival [pin_arrival $pin]
        dict set arrivals [odb_pin_name $pin] $arrival
        dict lappend groups [[net_driver [$pin getNet]] getInst] $arrival
    }
    set values [dict values $arrivals]
    set centre [mean $values]
    if {$centre_clock ne ""} {
        set centre [register_mean_arrival $centre_clock]
    }
    puts [format "clock: %d port registers, %.1f to %.1f ps, mean %.1f ps, widest %.1f ps from it" \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $centre \
        [expr {max($centre - [tcl::mathfunc::min {*}$values], [tcl::mathfunc::max {*}$values] - $centre)}]]
    global port_move_serial
    set nets {}
    dict for {driver group} $groups {
        set short [expr {$centre - $band - [tcl::mathfunc::min {*}$group]}]
        if {$short <= 0.0} continue
        set master [expr {$short <= $small_step ? $small : $large}]
        set input  [clock_input $driver]
        lappend nets [[$input getNet] getName]
        delay_pin $input $master 1 clock_delay_port_[plain_name $driver]_[incr port_move_serial]
        lappend nets [[$input getNet] getName]
    }
    puts "clock: [llength $nets] nets to route again for the port window"
    return [lsort -unique $nets]
}

# Registers whose data input an input port reaches through at most depth
# cells, the port's own buffer among them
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
        lassign [scan_load $net 16] load path
        if {$load eq ""} break
        lappend elements [$load getInst]
        lappend buffers {*}$path
        set net [scan_output_net [$load getInst]]
    }
    list $elements $buffers
}

# The scan input that a net reaches, directly or through up to depth
# buffers, inverters, clock inverters and hold buffers that repair put in,
# with those cells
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
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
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

# Restitches each chain of a set over its own elements so that the
# registers of one clock leaf sit together: nearest neighbour, where a step
# to another leaf counts leaf_step um extra. The chains keep their elements,
# their ports and the ports' buffers, and each synchroniser's stages stay
# together. A partition weighs its own segment in the printed lengths.
proc restitch_by_leaf {chains leaf_step block_weight} {
    set block [ord::get_db_block]
    set stranded {}
    set heads  {}
    set tails  {}
    set all    {}
    set shares {}
    foreach {scan_in_port scan_out_port} $chains {
        lassign [scan_chain_elements $scan_in_port] elements buffers
        lappend all {*}$elements
        lappend shares $elements
        lassign [scan_chain_ends $scan_in_port $scan_out_port] head tail port_cells
        lappend heads $head
        lappend tails $tail
        lappend stranded {*}[lmap cell $buffers { if {$cell in $port_cells} continue; set cell }]
    }
    if {[llength [lsort -unique $all]] != [llength $all]} { error "clock: a chain element sits in two chains" }

    # Every scan input is freed before any is joined again, since an
    # element's output can still reach the scan input of an element that now
    # belongs to another chain.
    foreach element $all {
        [scan_input_term $element] disconnect
    }
    set index 0
    set orders {}
    foreach {scan_in_port scan_out_port} $chains {
        set elements [lindex $shares $index]
        set previous [lindex $heads $index]
        set tail     [lindex $tails $index]
        set order    [leaf_order $elements [scan_location [$block findBTerm $scan_in_port]] $leaf_step]
        foreach element $order {
            [scan_input_term $element] connect $previous
            set previous [scan_output_net $element]
        }
        $tail disconnect
        $tail connect $previous
        lappend orders $order
        incr index
    }
    set index 0
    foreach {scan_in_port scan_out_port} $chains {
        set order [lindex $orders $index]
        lassign [scan_chain_elements $scan_in_port] again
        if {$again ne $order} {
            error "clock: $scan_in_port holds [llength $again] elements after the restitch, [llength $order] planned"
        }
        set weight 0
        foreach element $order {
            incr weight [expr {[$element findITerm SI] eq "NULL" ? $block_weight : 1}]
        }
        puts "clock: $scan_in_port -> $scan_out_port restitched through [llength $order] elements, $weight flops"
        incr index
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

# The net behind the scan input port's own buffers, the pin (or port) in
# front of the scan output port's own buffers, and those buffers
proc scan_chain_ends {scan_in_port scan_out_port} {
    set block [ord::get_db_block]
    set head [[$block findBTerm $scan_in_port] getNet]
    set port_cells {}
    while {1} {
        set loads [lmap iterm [$head getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        lappend port_cells [[lindex $loads 0] getInst]
        set head [[output_pin [[lindex $loads 0] getInst]] getNet]
    }
    set tail [$block findBTerm $scan_out_port]
    set tail_net [$tail getNet]
    while {1} {
        # Only a buffer that drives nothing else belongs to the port
        set readers [llength [lmap iterm [$tail_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        if {$readers + [llength [$tail_net getBTerms]] != 1} break
        set driver [lmap iterm [$tail_net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
        if {[llength $driver] != 1 || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend port_cells $driver
        set tail [input_pin $driver]
        set tail_net [$tail getNet]
    }
    list $head $tail $port_cells
}

# Nearest-neighbour order from start, a step to another leaf counting
# leaf_step um extra; each synchroniser's second stage follows its first,
# and no chain ends on a first stage.
proc leaf_order {elements start leaf_step} {
    set left {}
    foreach element $elements {
        lappend left [list $element {*}[scan_location $element] [clock_leaf $element]]
    }
    lassign $start x y
    set leaf  ""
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
    if {[llength $order] != [llength $elements]} { error "clock: elements lost while ordering" }
    set moved 0
    while {$moved < [llength $order] && [regexp {_sync\.capture|\.sync_capture} [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        incr moved
    }
    return $order
}

# Clock pins of the registers on the early taps, which lead the others, and
# of the partitions, whose drivers lie at the far end of the centre's net
proc port_register_clocks {} {
    set block [ord::get_db_block]
    set pins  {}
    foreach inst [$block getInsts] {
        if {![string match clock_early_tap_* [$inst getName]]} continue
        foreach iterm [sinks_below $inst] {
            lappend pins [get_pins [odb_pin_name $iterm]]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![string match fake* [$master getName]]} {
            lappend pins [get_pins [odb_pin_name [$inst findITerm clk]]]
        }
    }
    return $pins
}

# Clock pins of the first register of each scan chain, which the scan input
# port feeds over a long wire from the east edge
proc scan_head_clocks {} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        lassign [scan_load [$bterm getNet] 12] load path
        if {$load eq ""} { error "clock: [$bterm getName] reaches no scan input" }
        set clock [[$load getInst] findITerm CLK]
        if {$clock ne "NULL"} { lappend pins [get_pins [odb_pin_name $clock]] }
    }
    return $pins
}

# Fails unless the chains from the scan input ports hold every scan flop but
# the spares, and every partition, exactly once; a chain walk that stops
# early would otherwise
# leave flops out of every chain when the chains are stitched again.
proc check_scan_chains {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach port $ports {
        lassign [scan_chain_elements $port] elements buffers
        lappend found {*}$elements
    }
    set expected {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} continue
        if {[string match SDF* [$master getName]] || ([$master isBlock] && ![string match fake* [$master getName]])} {
            lappend expected $inst
        }
    }
    if {[llength $found] != [llength [lsort -unique $found]]} {
        error "clock: a scan element sits twice in the chains"
    }
    if {[lsort $found] ne [lsort $expected]} {
        error "clock: the chains hold [llength $found] elements, the design [llength $expected] scan flops and partitions"
    }
    puts "clock: the chains hold all [llength $found] scan flops and partitions"
}

# Mean of the latest rising arrivals at the clock pins of a clock's
# edge-triggered registers, macros and clock gates left out, as the port
# budgets take the mean
proc register_mean_arrival {clock} {
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend values [get_property $pin arrival_max_rise]
    }
    if {![llength $values]} { error "register_mean_arrival: $clock reaches no register" }
    mean $values
}
