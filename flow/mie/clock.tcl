# ============================================================================
# clock.tcl  Top clock structure: trunk, regions, taps and leaves
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/common/clock_tree.tcl

read_db $build/place.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

set block        [ord::get_db_block]

# Cells and fanouts of each level, as the specification derives them. Cells
# above the gates toggle in every cycle, so each is the smallest that keeps
# its level's delay and slew.
set vt               SL
set root_master      BUFx24_ASAP7_75t_$vt
set region_master    BUFx16f_ASAP7_75t_$vt
set branch_master    BUFx12f_ASAP7_75t_$vt
set tap_master       BUFx8_ASAP7_75t_$vt
set early_master     BUFx12f_ASAP7_75t_$vt
set leaf_master      BUFx3_ASAP7_75t_$vt
set gate_master      ICGx4_ASAP7_75t_$vt
set sram_gate_master ICGx4_ASAP7_75t_$vt
set sram_feed_master BUFx8_ASAP7_75t_$vt
set delay_masters    [list HB1xp67_ASAP7_75t_$vt HB2xp67_ASAP7_75t_$vt HB3xp67_ASAP7_75t_$vt HB4xp67_ASAP7_75t_$vt]
set delay_steps      {17.0 27.0 37.0 48.0}
set end_master       BUFx2_ASAP7_75t_$vt
set end_step         20.0
set leaf_limit       16
set leaf_span        16.0
set tap_limit        10
set early_limit      12
set early_span       80.0
set tap_span         40.0
set gate_limit       [expr {$tap_limit * $leaf_limit}]
set region_limit     16
set region_span      200.0
set trunk_reach      90.0
set branch_reach     50.0

# ============================================================================
# Sinks of core_clk
# ============================================================================

set port_net     [$block findNet core_clk]
set gates        {}
set sram_gates   {}
set flops        {}
set block_pins   {}
set sram_driven  [sram_clock_gates]
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getInst] in $sram_driven} {
        lappend sram_gates [$iterm getInst]
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates [$iterm getInst]
    } elseif {[$master isBlock] && [string match fake* [$master getName]]} {
        error "clock: SRAM clock pin [odb_pin_name $iterm] is not behind its gate"
    } elseif {[$master isBlock]} {
        lappend block_pins $iterm
    } else {
        lappend flops $iterm
    }
}
puts "clock: core_clk reaches [llength $flops] free registers, [llength $gates] register gates,\
      [llength $sram_gates] SRAM gates and [llength $block_pins] partition clock pins"

# ============================================================================
# Gates and leaves
# ============================================================================

# Each register gate stands where its group of registers branches, with
# leaves of its own below it, so that the tree below an idle gate stops
# with it. A gate is copied only where its registers spread beyond one
# tap's reach, and the copies take the taps' place in the structure.
#
# Registers behind the input ports lead the rest by port_lead on gates,
# leaves and taps of their own, since the ports' earliest data counts from
# the mean arrival.
set port_registers [input_port_registers 2]
set gate_copies {}
set early_gate_copies {}
set gate_leaf_serial 0
foreach gate $gates {
    foreach entry [split_clock_gate $gate $gate_master $gate_limit $tap_span $leaf_master $leaf_limit \
                       $leaf_span $port_net $port_registers] {
        lassign $entry copy early
        if {$early} { lappend early_gate_copies $copy } else { lappend gate_copies $copy }
    }
}
set early_flops [lmap iterm $flops { if {[$iterm getInst] in $port_registers} { set iterm } else continue }]
set flops [lmap iterm $flops { if {[$iterm getInst] ni $port_registers} { set iterm } else continue }]
set leaves [drive_groups [group_pins $flops $leaf_limit $leaf_span] $leaf_master clock_leaf $port_net]
set early_leaves [drive_groups [group_pins $early_flops $leaf_limit $leaf_span] $leaf_master clock_leaf_early $port_net]
puts "clock: [llength $port_registers] input-port registers; [llength $gate_copies] gates and\
      [llength $early_gate_copies] early gates with $gate_leaf_serial leaf groups for [llength $gates] register gates;\
      [llength $leaves] free leaves, [llength $early_leaves] free early leaves"

# ============================================================================
# Taps and regions
# ============================================================================

set taps [drive_groups [group_pins $leaves $tap_limit $tap_span] $tap_master clock_tap $port_net]
set gate_clocks [lmap copy $gate_copies { clock_input $copy }]
set regions [drive_groups [group_pins [concat $taps $gate_clocks] $region_limit $region_span] \
                 $region_master clock_region $port_net]

# The early taps hang on the centre beside the regions, a level ahead of
# the other taps, and are held back to their lead by the balance below.
# Like the regions they feed gates, and the free early registers' leaves.
# With CLOCK_FREE_EARLY_TAPS set, free early leaves get early taps of their
# own: on a tap shared with gates, whose registers sit a gate lower, the
# balance aims the tap by its gated registers, and a free leaf there ends a
# gate's delay (about 35 ps) ahead of them.
set free_early_taps [expr {[info exists ::env(CLOCK_FREE_EARLY_TAPS)] && $::env(CLOCK_FREE_EARLY_TAPS)}]
if {$free_early_taps} {
    set early_taps [concat \
        [drive_groups [group_pins [lmap copy $early_gate_copies { clock_input $copy }] $early_limit $early_span] \
             $early_master clock_early_tap $port_net] \
        [drive_groups [group_pins $early_leaves $early_limit $early_span] $early_master clock_early_tap_free $port_net]]
} else {
    set early_taps [drive_groups [group_pins [concat [lmap copy $early_gate_copies { clock_input $copy }] $early_leaves] \
                        $early_limit $early_span] $early_master clock_early_tap $port_net]
}

# Each SRAM gate stands at its SRAM's clock pin, in the place of the SRAM's
# tap, and is fed from the end of the trunk, ahead of the centre, so that
# the pin can lead the registers that drive its inputs. The partitions'
# clock pins hang on the centre beside the regions, a level ahead of the
# taps, by about the partitions' own insertion.
foreach gate $sram_gates {
    set pin [lindex [sinks_below $gate] 0]
    lassign [pin_location $pin] x y
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
}
# The gates of neighbouring SRAMs share a feed, so that the trunk's end
# drives a few short loads rather than 23 long wires with slow edges.
set sram_feeds [drive_groups [group_pins [lmap gate $sram_gates { clock_input $gate }] 6 50.0] \
                    $sram_feed_master clock_sram_feed $port_net]
puts "clock: [llength $taps] taps, [llength $early_taps] early taps, [llength $sram_gates] SRAM gates on\
      [llength $sram_feeds] feeds, [llength $regions] regions"

# The root stands 4 um inside the edge of the port.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
if {[$port_box yMax] >= [[$block getDieArea] yMax]} {
    set root_x [ord::dbu_to_microns [$port_box xMin]]
    set root_y [expr {[ord::dbu_to_microns [$port_box yMin]] - 4.0}]
} elseif {[$port_box yMin] <= [[$block getDieArea] yMin]} {
    set root_x [ord::dbu_to_microns [$port_box xMin]]
    set root_y [expr {[ord::dbu_to_microns [$port_box yMax]] + 4.0}]
} else {
    set root_x [expr {[ord::dbu_to_microns [$port_box xMin]] - 4.0}]
    set root_y [ord::dbu_to_microns [$port_box yMin]]
}

lassign [pins_centre $regions] centre_x centre_y

# With CLOCK_EARLY_ROOT set, an early root beside the root, on the root's
# net, drives every early tap that lies beyond the centre's branch reach,
# so that no early tap hangs behind a branch repeater; the others stay on
# the centre.
set early_root_taps {}
if {[info exists ::env(CLOCK_EARLY_ROOT)] && $::env(CLOCK_EARLY_ROOT)} {
    set centre_taps {}
    foreach tap $early_taps {
        lassign [pin_location $tap] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) <= $branch_reach} {
            lappend centre_taps $tap
        } else {
            lappend early_root_taps $tap
        }
    }
    set early_taps $centre_taps
}
set centre [input_pin [add_clock_cell $root_master clock_centre $centre_x $centre_y [concat $regions $early_taps] $port_net]]

# ============================================================================
# Trunk
# ============================================================================

# The trunk runs from the root to the centre of the regions, with a
# repeater every trunk_reach um.
set length   [expr {abs($root_x - $centre_x) + abs($root_y - $centre_y)}]
set repeaters [expr {int(ceil($length / $trunk_reach)) - 1}]
set upper_nets [list clock_centre_net]
set load $centre
for {set step $repeaters} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set x [expr {$root_x + ($centre_x - $root_x) * $share}]
    set y [expr {$root_y + ($centre_y - $root_y) * $share}]
    set load [input_pin [add_clock_cell $root_master clock_trunk_$step $x $y [list $load] $port_net]]
    lappend upper_nets clock_trunk_${step}_net
}

add_clock_cell $root_master clock_root $root_x $root_y [list $load] $port_net
lappend upper_nets clock_root_net
puts "clock: trunk of [format %.0f $length] um, $repeaters repeaters"
if {[llength $early_root_taps]} {
    add_clock_cell $early_master clock_early_root [expr {$root_x - 4.0}] $root_y $early_root_taps \
        [$block findNet clock_root_net]
    lappend upper_nets clock_early_root_net
    puts "clock: early root drives [llength $early_root_taps] early taps,\
          [expr {[llength $early_taps]}] early taps on the centre"
}

foreach sram_feed $sram_feeds {
    $sram_feed disconnect
    $sram_feed connect [$centre getNet]
}
set block_drivers [drive_groups [group_pins $block_pins 2 60.0] $region_master clock_partition \
                       [$block findNet clock_centre_net]]

# The partitions' clock pins lead the registers by the partitions' own
# insertion, so with an early root the drivers beyond the centre's reach
# hang on a partition root of their own beside the root, which keeps the
# early root's load to the early taps.
if {[llength $early_root_taps]} {
    set far_drivers {}
    foreach driver $block_drivers {
        lassign [pin_location $driver] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) > $branch_reach} {
            lappend far_drivers $driver
        }
    }
    if {[llength $far_drivers]} {
        add_clock_cell $early_master clock_partition_root [expr {$root_x + 4.0}] $root_y $far_drivers \
            [$block findNet clock_root_net]
        lappend upper_nets clock_partition_root_net
    }
    puts "clock: partition root drives [llength $far_drivers] partition drivers"
}

# Each load of the centre further than branch_reach um from it gets a
# repeater half way, since the far end of a single wire of that length is
# both slow and the least well estimated place of the tree.
set centre_net [$block findNet clock_centre_net]
lassign [pin_location [output_pin [$block findInst clock_centre]]] centre_x centre_y
set index 0
foreach load [lmap iterm [$centre_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] {
    lassign [pin_location $load] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $branch_reach} continue
    add_clock_cell $branch_master clock_branch_$index [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}] \
        [list $load] $centre_net
    lappend upper_nets clock_branch_${index}_net
    incr index
}
puts "clock: $index branch repeaters"

foreach net [$block getNets] {
    if {[string match clock_region_* [$net getName]]} { lappend upper_nets [$net getName] }
}

# ============================================================================
# mgmt_clk
# ============================================================================

set mgmt_net   [$block findNet mgmt_clk]
set mgmt_flops [lmap iterm [$mgmt_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set mgmt_leaves [drive_groups [group_pins $mgmt_flops $leaf_limit $leaf_span] $leaf_master clock_mgmt_leaf $mgmt_net]
set port_box [[lindex [[$block findBTerm mgmt_clk] getBPins] 0] getBBox]
add_clock_cell $region_master clock_mgmt_root [expr {[ord::dbu_to_microns [$port_box xMin]] - 4.0}] \
    [ord::dbu_to_microns [$port_box yMin]] $mgmt_leaves $mgmt_net

# ============================================================================
# Wide wires above the taps
# ============================================================================

# The final revision starts from the base's DEF, which carries the rule.
if {[$block findNonDefaultRule clock_wide] eq "NULL"} {
    create_ndr -name clock_wide -width *2 -spacing *2
}
foreach net $upper_nets {
    assign_ndr -ndr clock_wide -net $net
}
if {[info exists ::env(CLOCK_LAYERS_HOOK)] && $::env(CLOCK_LAYERS_HOOK) ne ""} {
    source $::env(CLOCK_LAYERS_HOOK)
}

global_connect
detailed_placement

# ============================================================================
# Scan order
# ============================================================================

# Neighbours in a chain sit on one leaf where they can, so that the shift
# path from one to the next sees no skew. Chains 0 to 14 hold the core flops
# and the partitions' segments, and chain 15 the management flops.
set partition_netlist [open $build_root/mie_gfmul/synth/mie_gfmul.v]
set segment [regexp -all {\mDFFHQNx[123]_ASAP7_75t_} [read $partition_netlist]]
close $partition_netlist
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]"
}
check_scan_chains $scan_ports
restitch_by_leaf $core_chains 20.0 $segment
restitch_by_leaf {scan_in[15] scan_out[15]} 20.0 $segment
check_scan_chains $scan_ports

# ============================================================================
# Balance
# ============================================================================

set_propagated_clock [all_clocks]

# The partitions' own insertion at SS, from their slow view's clock tree arc
# at a sharp edge
set view [open $block_views/mie_gfmul_ss.lib]
regexp {max_clock_tree_path;[^v]*values\("[^,]+,[^,]+,([^,]+),} [read $view] -> block_insertion
close $view
puts "clock: partition insertion $block_insertion"

# Drivers that the balance aims, each with its kind: the taps and the
# register gates, the early taps, the partition drivers and the SRAM gates
set aimed {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(tap|early_tap|partition)_(?:free_)?[0-9]+$} [$inst getName] -> kind]} {
        lappend aimed [list $inst $kind]
    }
}
foreach copy $gate_copies { lappend aimed [list $copy tap] }
foreach gate $sram_gates { lappend aimed [list $gate sram] }

# With CLOCK_EARLY_LEAD set (ps), each early gate copy and each free early
# leaf is aimed on its own at the registers' mean arrival less that lead,
# below early taps aimed further ahead by early_room, so that the early
# registers' spread is that of one gate's leaves and not of a tap's span.
set early_lead ""
if {[info exists ::env(CLOCK_EARLY_LEAD)]} {
    set early_lead $::env(CLOCK_EARLY_LEAD)
}
if {$early_lead ne ""} {
    foreach copy $early_gate_copies { lappend aimed [list $copy early_gate] }
    foreach inst [$block getInsts] {
        if {[string match clock_leaf_early_* [$inst getName]]} { lappend aimed [list $inst early_gate] }
    }
}

# The arrival that each driver of a kind is to reach, less the arrival that
# it gives now: a tap's or gate's registers reach the target, an early
# tap's the target less port_lead, a partition driver's pins the target
# less the partitions' insertion, and an SRAM gate's pin the arrival of its
# launching flops less the offset.
proc shortfalls {kinds} {
    global aimed block_insertion sram_offset port_lead target early_aim early_room
    set found {}
    foreach entry $aimed {
        lassign $entry inst kind
        if {$kind ni $kinds} continue
        set pins    [sinks_below $inst]
        set arrival [mean [lmap pin $pins { pin_arrival $pin }]]
        switch $kind {
            tap       { set aim $target }
            early_tap {
                if {[info exists early_aim]} {
                    set aim [expr {$early_aim - $early_room}]
                } else {
                    set aim [expr {$target - $port_lead}]
                }
            }
            early_gate { set aim $early_aim }
            partition { set aim [expr {$target - $block_insertion}] }
            sram      { set aim [expr {[launch_arrival $pins] - $sram_offset}] }
        }
        lappend found [list $inst [expr {$aim - $arrival}]]
    }
    return $found
}

# Delay cells ahead of each driver that falls short by more than the
# tolerance, in rounds with the parasitics that the estimate names. A small
# buffer next to the driver gives its input a sharp edge and the kit's hold
# buffers, 17 to 48 ps each at SS into a small load for about a third of a
# buffer's energy, give the rest: the slowest takes the bulk and the one
# nearest the remainder. Later rounds add hold buffers ahead of the small
# buffer, which stays next to the driver. The steps are taken on the long
# side, since a delay can be added in a later round but not taken away.
proc balance {kinds estimate rounds {least ""}} {
    global delay_masters delay_steps end_master end_step tolerance target
    if {$least eq ""} {
        set least $tolerance
    }
    set longest [lindex $delay_steps end]
    for {set round 0} {$round < $rounds} {incr round} {
        set added 0
        foreach entry [shortfalls $kinds] {
            lassign $entry inst short
            if {$short < $least} continue
            set name   clock_delay_[plain_name $inst]_$round
            set pin    [clock_input $inst]
            set driver [net_driver [$pin getNet]]
            if {$driver eq "" || ![string match clock_delay_*_end_* [[$driver getInst] getName]]} {
                delay_pin $pin $end_master 1 ${name}_end
                set driver [net_driver [$pin getNet]]
                set short  [expr {$short - $end_step}]
                incr added
            }
            set pin    [input_pin [$driver getInst]]
            set long   [expr {int($short / $longest)}]
            set rest   [expr {$short - $long * $longest}]
            set choice -1
            set error  $rest
            foreach step $delay_steps {
                if {abs($rest - $step) < $error} {
                    set error  [expr {abs($rest - $step)}]
                    set choice [lsearch $delay_steps $step]
                }
            }
            if {$choice >= 0} {
                delay_pin $pin [lindex $delay_masters $choice] 1 ${name}_rest
                incr added
            }
            delay_pin $pin [lindex $delay_masters end] $long $name
            incr added $long
        }
        puts [format "clock: %s, round %d, target %.1f ps, %d delay cells" [join $kinds ,] $round $target $added]
        detailed_placement
        estimate_clock_wires $estimate
    }
}

proc estimate_clock_wires {estimate} {
    if {$estimate eq "routes"} {
        global_route -allow_congestion
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# The registers, early registers and partitions are balanced on the global
# routes, whose long upper wires the placement estimate misses by up to
# 40 ps. The target is the arrival that nine taps in ten reach. The SRAM
# pins are aimed last, on the placement estimate, which the routing stage's
# trims read too.
set port_lead    30.0
set sram_offset  50.0
set tolerance    10.0
estimate_clock_wires routes
set target 0.0
set reached [lsort -real [lmap entry [shortfalls tap] { expr {-[lindex $entry 1]} }]]
set target [lindex $reached [expr {int(0.9 * [llength $reached])}]]
if {$early_lead eq ""} {
    balance {tap early_tap partition} routes 3
} else {
    balance {tap partition} routes 3
    set early_aim  [expr {[register_mean_arrival core_clk] - $early_lead}]
    set early_room 15.0
    puts [format "clock: early registers aimed at %.1f ps, %.1f ps ahead of the mean" $early_aim $early_lead]
    balance {early_tap} routes 2
    # A gate short by 5 to 10 ps ends up to 15 ps behind its aim, the side
    # on which the window has room.
    balance {early_gate} routes 2 5.0
    puts [format "clock: registers' mean %.1f ps after the early balance" [register_mean_arrival core_clk]]
}
estimate_clock_wires placement
balance {sram} placement 2

# ============================================================================
# Reports
# ============================================================================

# Port budgets now count from the tree's mean arrival.
set clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
tee -quiet -file $build/reports/clock_skew.txt {report_clock_skew}
report_stage clock

write_db $build/clock.odb
