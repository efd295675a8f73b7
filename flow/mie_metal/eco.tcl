# ============================================================================
# eco.tcl  Metal-only change of the final top on its spare cells
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/mie_metal/spares.tcl

read_db $::env(METAL_START)
source flow/common/cells.tcl
source flow/common/wires.tcl
set clock_tree_built 1
read_sdc $sdc
source $::env(METAL_PLAN)

# The start's extraction, for the slack of the nets that the change reads
foreach view_corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $view_corner $::env(METAL_START_SPEF)
    } else {
        read_spef $::env(METAL_START_SPEF)
    }
}

set block [ord::get_db_block]
set reach $::env(METAL_REACH)
set metal_free [free_spares]

# ============================================================================
# Objects and nets of the change
# ============================================================================

# Each gate and new register is an object with its master and its pins; a
# pin's net is a leaf (an old net or a new register's output), a wire
# between objects, or an output that a register's D pin takes.
set objects [dict create]
foreach gate $metal_gates {
    dict set objects [dict get $gate name] [dict create master [dict get $gate master] pins [dict get $gate pins]]
}
set outputs [dict create]
foreach register $metal_registers {
    dict set outputs [dict get $register output] $register
    if {[dict get $register kind] eq "new"} {
        set name [dict get $register name]
        set output [dict get $register output]
        set leaf ""
        dict for {key entry} $metal_leaves {
            if {[dict get $entry kind] eq "spare" && [dict get $entry register] eq $name} {
                set leaf $key
            }
        }
        dict set objects "register $name" [dict create master SDFHx1_ASAP7_75t_L pins [list D $output QN $leaf]]
        # Its spare flop must hang on the same clock port.
        dict set objects "register $name" clock [dict get $register clock]
    }
}

# Old nets of the leaves: the candidates that the start has, ports aside,
# since every input port drives its own buffer alone
set leaf_nets [dict create]
dict for {leaf entry} $metal_leaves {
    if {[dict get $entry kind] ne "net"} continue
    set usable {}
    foreach name [dict get $entry nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
            lappend usable $net
        }
    }
    if {![llength $usable]} {
        error "metal: $leaf ([lindex [dict get $entry nets] 0]) has no net in the start other than a port"
    }
    dict set leaf_nets $leaf $usable
}

# A leaf on a path with less setup slack in the start than the threshold
# counts eight times in the centroids, so that its reader is bound near its
# driver and the load that the change adds there hangs on a short wire.
set critical_ps $::env(METAL_CRITICAL_PS)
set leaf_weights [dict create]
dict for {leaf nets} $leaf_nets {
    set weight 1
    set driver [net_driver [lindex $nets 0]]
    if {$driver ne ""} {
        set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
        if {$slack < $critical_ps} {
            set weight 8
            puts [format "metal: %s (%s) has %.1f ps of setup slack in the start" $leaf [[lindex $nets 0] getName] $slack]
        }
    }
    dict set leaf_weights $leaf $weight
}

# Fixed places on each patch net: leaf drivers and changed registers
proc fixed_places {net_name} {
    global leaf_nets leaf_weights outputs block
    if {[dict exists $leaf_nets $net_name]} {
        return [lrepeat [dict get $leaf_weights $net_name] [net_source [lindex [dict get $leaf_nets $net_name] 0]]]
    }
    if {[dict exists $outputs $net_name]} {
        set register [dict get $outputs $net_name]
        if {[dict get $register kind] eq "changed"} {
            return [list [inst_centre [$block findInst [dict get $register name]]]]
        }
    }
    return {}
}

# ============================================================================
# Binding
# ============================================================================

# Places that an object connects to: fixed pins and other objects
proc neighbour_places {object} {
    global objects place
    set points {}
    foreach {pin net_name} [dict get $objects $object pins] {
        lappend points {*}[fixed_places $net_name]
        dict for {other entry} $objects {
            if {$other eq $object} continue
            foreach {other_pin other_net} [dict get $entry pins] {
                if {$other_net eq $net_name} {
                    lappend points [dict get $place $other]
                }
            }
        }
    }
    return $points
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Every object starts at the centroid of all fixed places.
set fixed {}
dict for {object entry} $objects {
    foreach {pin net_name} [dict get $entry pins] {
        lappend fixed {*}[fixed_places $net_name]
    }
}
set place [dict create]
set bound [dict create]
dict for {object entry} $objects {
    dict set place $object [centroid $fixed]
}

# Each object goes to the nearest free spare of its master, measured from
# the centroid of what it connects. Objects whose places are known first
# bind first, and the places of the rest are then averaged again.
set binding_lines {}
while {[dict size $bound] < [dict size $objects]} {
    for {set round 0} {$round < 40} {incr round} {
        dict for {object entry} $objects {
            if {[dict exists $bound $object]} continue
            dict set place $object [centroid [neighbour_places $object]]
        }
    }
    set next ""
    set next_known -1
    dict for {object entry} $objects {
        if {[dict exists $bound $object]} continue
        set known 0
        foreach {pin net_name} [dict get $entry pins] {
            incr known [llength [fixed_places $net_name]]
            dict for {other other_entry} $objects {
                if {$other ne $object && [dict exists $bound $other] && $net_name in [dict get $other_entry pins]} {
                    incr known
                }
            }
        }
        if {$known > $next_known} {
            set next $object
            set next_known $known
        }
    }
    set master [dict get $objects $next master]
    set clock ""
    if {[dict exists $objects $next clock]} {
        set clock [dict get $objects $next clock]
    }
    lassign [take_spare $master [dict get $place $next] $reach $next $clock] spare distance
    dict set bound $next $spare
    dict set place $next [inst_centre $spare]
    lappend binding_lines [format "spare %s %s %s %.1f" [$spare getName] $master $next $distance]
    puts [format "metal: %s (%s) on %s, %.1f um from its centroid" $next $master [$spare getName] $distance]
}

# ============================================================================
# Rewiring
# ============================================================================

file mkdir $build/reports/metal

# The router keeps its global routes of every other net.
set_global_routing_layer_adjustment M2-M7 0.20
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# Nets of the change: an old net for each leaf, the nearest of its
# candidates to the spares that read it. For a critical leaf the candidate
# with the least added delay is taken instead, by its driver's resistance
# times the wire to the readers, so that a strong buffer further down a
# port's buffer chain serves rather than the weak hold buffer ahead of it.
proc driver_resistance {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return Inf
    }
    set master [[$driver getInst] getMaster]
    set pin [lindex [get_lib_pins -quiet "*/[$master getName]/[[$driver getMTerm] getName]"] 0]
    if {$pin eq ""} {
        return Inf
    }
    return [get_property $pin drive_resistance]
}

# Wire length (um) that a reader's pin weighs like
set pin_wire 5.0
set patch_nets [dict create]
dict for {leaf entry} $metal_leaves {
    if {[dict get $entry kind] ne "net"} continue
    set readers {}
    dict for {object object_entry} $objects {
        foreach {pin net_name} [dict get $object_entry pins] {
            if {$net_name eq $leaf} {
                lappend readers [dict get $place $object]
            }
        }
    }
    set ranked {}
    foreach net [dict get $leaf_nets $leaf] {
        set distance [manhattan [net_source $net] [centroid $readers]]
        set cost $distance
        if {[dict get $leaf_weights $leaf] > 1} {
            set cost [expr {[driver_resistance $net] * ($distance + $pin_wire * [llength $readers])}]
        }
        lappend ranked [list $cost $net]
    }
    set chosen [lindex [lsort -real -index 0 $ranked] 0 1]
    dict set patch_nets $leaf $chosen
    if {[dict get $leaf_weights $leaf] > 1} {
        set driver_master [[[[net_driver $chosen] getInst] getMaster] getName]
        puts "metal: $leaf is read from [$chosen getName], driven by a $driver_master"
    }
}
set net_index 0
dict for {object entry} $objects {
    foreach {pin net_name} [dict get $entry pins] {
        if {[dict exists $patch_nets $net_name]} continue
        if {[dict exists $metal_assigns $net_name]} {
            dict set patch_nets $net_name [dict get $patch_nets [dict get $metal_assigns $net_name]]
            continue
        }
        set net [odb::dbNet_create $block "metal_net_$net_index"]
        incr net_index
        dict set patch_nets $net_name $net
    }
}
foreach register $metal_registers {
    set output [dict get $register output]
    if {![dict exists $patch_nets $output]} {
        dict set patch_nets $output [dict get $patch_nets [dict get $metal_assigns $output]]
    }
}

# Spare pins leave the holding tie for the nets of the change. The spares
# are dont_touch against repair, which a rewire by hand does not concern.
dict for {object spare} $bound {
    $spare setDoNotTouch 0
    foreach {pin net_name} [dict get $objects $object pins] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal: [$spare getName] has no pin $pin"
        }
        touch [$iterm getNet]
        move_pin $iterm [dict get $patch_nets $net_name]
        touch [dict get $patch_nets $net_name]
    }
    $spare setDoNotTouch 1
}

# Changed registers take the new D; the old D stays a leaf of the change.
foreach register $metal_registers {
    if {[dict get $register kind] ne "changed"} continue
    set inst [$block findInst [dict get $register name]]
    if {$inst eq "NULL"} {
        error "metal: the start has no register [dict get $register name]"
    }
    set iterm [$inst findITerm D]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [dict get $register old_d]} {
        error "metal: [dict get $register name] reads another D net in the start than in the derivation"
    }
    touch [$iterm getNet]
    move_pin $iterm [dict get $patch_nets [dict get $register output]]
}

# ============================================================================
# Scan
# ============================================================================

# Each new register takes its shift enable from the nearest net of the
# scan_en tree, and joins the nearest chain link of its clock (A.QN -> B.SI
# becomes A.QN -> spare.SI, spare.QN -> B.SI). A link whose B hangs on the
# spare's own clock leaf comes first, since its hold was repaired against
# the same clock arrival. A link out of a synchroniser's first stage is
# passed over, since that stage must feed its second stage alone.
foreach register $metal_registers {
    if {[dict get $register kind] ne "new"} continue
    set spare [dict get $bound "register [dict get $register name]"]
    set spare_place [inst_centre $spare]
    set spare_clock [clock_port $spare]
    set spare_leaf [[$spare findITerm CLK] getNet]
    set enable_net ""
    set enable_distance Inf
    set link ""
    set link_rank {2 Inf}
    foreach flop [scan_flops] {
        if {[string match spare_* [$flop getName]]} continue
        set distance [manhattan $spare_place [inst_centre $flop]]
        set enable [[$flop findITerm SE] getNet]
        if {$enable ne "NULL" && $distance < $enable_distance} {
            set enable_net $enable
            set enable_distance $distance
        }
        set rank [list [expr {[[$flop findITerm CLK] getNet] eq $spare_leaf ? 0 : 1}] $distance]
        if {[lindex $rank 0] > [lindex $link_rank 0] ||
            ([lindex $rank 0] == [lindex $link_rank 0] && $distance >= [lindex $link_rank 1])} continue
        set input [[$flop findITerm SI] getNet]
        if {$input eq "NULL" || [clock_port $flop] ne $spare_clock} continue
        set driver [net_driver $input]
        if {$driver eq "" || [regexp {_sync\.capture|\.sync_capture|release_first} [[$driver getInst] getName]]} continue
        set link $flop
        set link_rank $rank
    }
    if {$enable_net eq "" || $link eq ""} {
        error "metal: no scan enable or chain link of $spare_clock for [$spare getName]"
    }
    $spare setDoNotTouch 0
    set link_net [[$link findITerm SI] getNet]
    touch [[$spare findITerm SE] getNet]
    move_pin [$spare findITerm SE] $enable_net
    move_pin [$spare findITerm SI] $link_net
    move_pin [$link findITerm SI] [[$spare findITerm QN] getNet]
    $spare setDoNotTouch 1
    touch $enable_net
    touch $link_net
    set link_distance [lindex $link_rank 1]
    puts [format "metal: %s shifts between %s and %s (%.1f um), enable from %s" [$spare getName] \
              [[[net_driver $link_net] getInst] getName] [$link getName] $link_distance [$enable_net getName]]
    lappend binding_lines "link [$spare getName] [$link getName] $link_distance"
}

# ============================================================================
# Hold
# ============================================================================

# A register of the change whose D cone starts at an input port takes that
# port's earliest data from the mean clock arrival, while a spare flop sits
# on whatever clock leaf its cluster has. Where the placement estimate
# leaves less hold slack than the margin, the nearest spare buffer goes in
# front of its D pin; the setup side of these paths has slack to spare.
set hold_margin $::env(METAL_HOLD_MARGIN_PS)
estimate_parasitics -placement
foreach register $metal_registers {
    if {[dict get $register kind] eq "new"} {
        set inst [dict get $bound "register [dict get $register name]"]
    } else {
        set inst [$block findInst [dict get $register name]]
    }
    set slack [get_property [get_pins "[$inst getName]/D"] slack_min]
    puts [format "metal: %s/D has %.1f ps of hold slack by the estimate" [$inst getName] $slack]
    if {$slack >= $hold_margin} continue
    lassign [take_spare BUFx2_ASAP7_75t_L [inst_centre $inst] $reach "the hold of [$inst getName]"] buffer distance
    set input_net [[$inst findITerm D] getNet]
    set delayed [odb::dbNet_create $block "metal_net_$net_index"]
    incr net_index
    $buffer setDoNotTouch 0
    touch [[$buffer findITerm A] getNet]
    move_pin [$buffer findITerm A] $input_net
    move_pin [$buffer findITerm Y] $delayed
    $buffer setDoNotTouch 1
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    move_pin [$inst findITerm D] $delayed
    $inst setDoNotTouch $marked
    touch $input_net
    touch $delayed
    lappend binding_lines [format "spare %s BUFx2_ASAP7_75t_L hold of %s %.1f" [$buffer getName] [$inst getName] $distance]
    puts [format "metal: %s in front of %s/D for hold, %.1f um away" [$buffer getName] [$inst getName] $distance]
}

# ============================================================================
# Routes of the touched nets
# ============================================================================

# Every net whose pins changed loses its wires and is routed anew, the
# holding ties of the used spares among them.
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend binding_lines "net $name"
}
set binding_file [open $build/reports/metal/binding.txt w]
puts $binding_file [join $binding_lines \n]
close $binding_file
puts "metal: [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $build/reports/metal/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/reports/metal/drc.rpt -verbose 1
if {[file size $build/reports/metal/drc.rpt] > 0} {
    error "metal: the router left violations, listed in $build/reports/metal/drc.rpt"
}

# ============================================================================
# Outputs
# ============================================================================

file mkdir $build/final
write_db $build/route.odb
write_def $build/final/$top.def
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/final/$top.v

# ============================================================================
# Timing on extracted parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$top.spef
if {[llength $corners] > 1} {
    foreach view_corner $corners {
        read_spef -corner $view_corner $build/final/$top.spef
    }
}
report_stage metal

set timing_label metal
set timing_registers {}
foreach register $metal_registers {
    if {[dict get $register kind] eq "changed"} {
        lappend timing_registers [dict get $register name]
    } else {
        lappend timing_registers [[dict get $bound "register [dict get $register name]"] getName]
    }
}
source flow/mie_metal/timing.tcl
