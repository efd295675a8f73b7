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

# Cells and fanouts of each level, as the specification derives them
set vt             SL
set root_master    BUFx24_ASAP7_75t_$vt
set region_master  BUFx24_ASAP7_75t_$vt
set tap_master     BUFx16f_ASAP7_75t_$vt
set leaf_master    BUFx8_ASAP7_75t_$vt
set gate_master    ICGx4_ASAP7_75t_$vt
set delay_master   BUFx4_ASAP7_75t_$vt
set delay_step     16.0
set leaf_limit     16
set leaf_span      16.0
set tap_limit      10
set early_limit    20
set tap_span       40.0
set sram_limit     1
set sram_span      40.0
set region_limit   16
set region_span    200.0
set trunk_reach    90.0
set branch_reach   50.0

# ============================================================================
# Sinks of core_clk
# ============================================================================

set port_net     [$block findNet core_clk]
set gates        {}
set flops        {}
set sram_pins    {}
set block_pins   {}
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
        lappend gates [$iterm getInst]
    } elseif {[$master isBlock] && [string match fake* [$master getName]]} {
        lappend sram_pins $iterm
    } elseif {[$master isBlock]} {
        lappend block_pins $iterm
    } else {
        lappend flops $iterm
    }
}
puts "clock: core_clk reaches [llength $flops] free registers, [llength $gates] gates,\
      [llength $sram_pins] SRAM clock pins and [llength $block_pins] partition clock pins"

# ============================================================================
# Leaves
# ============================================================================

# Each gate is copied to its registers in groups of a leaf's size, so that a
# gate drives its registers without a tree of its own.

# Registers behind the input ports lead the rest by port_lead on leaves and
# taps of their own, since the ports' earliest data counts from the mean
# arrival.
set port_registers [input_port_registers 2]
set leaves {}
set early_leaves {}
foreach gate $gates {
    foreach entry [copy_clock_gate $gate $gate_master $leaf_limit $leaf_span $port_net $port_registers] {
        lassign $entry clock early
        if {$early} { lappend early_leaves $clock } else { lappend leaves $clock }
    }
}
set gate_copies [expr {[llength $leaves] + [llength $early_leaves] - [llength $gates]}]
set early_flops [lmap iterm $flops { if {[$iterm getInst] in $port_registers} { set iterm } else continue }]
set flops [lmap iterm $flops { if {[$iterm getInst] ni $port_registers} { set iterm } else continue }]
set leaves [concat $leaves [drive_groups [group_pins $flops $leaf_limit $leaf_span] $leaf_master clock_leaf $port_net]]
set early_leaves [concat $early_leaves [drive_groups [group_pins $early_flops $leaf_limit $leaf_span] $leaf_master clock_leaf_early $port_net]]
puts "clock: [llength $port_registers] input-port registers, [llength $leaves] leaves, [llength $early_leaves] early leaves ($gate_copies gate copies)"

# ============================================================================
# Taps and regions
# ============================================================================

set taps [drive_groups [group_pins $leaves $tap_limit $tap_span] $tap_master clock_tap $port_net]
set regions [drive_groups [group_pins $taps $region_limit $region_span] $region_master clock_region $port_net]

# The early taps hang on the centre beside the regions, a level ahead of
# the other taps, and are held back to their lead by the balance below.
set early_taps [drive_groups [group_pins $early_leaves $early_limit $tap_span] $tap_master clock_early_tap $port_net]

# The SRAM clock pins are fed from the end of the trunk, ahead of the
# centre, so that they can lead the registers that drive their inputs. The
# partitions' clock pins hang on the centre beside the regions, a level
# ahead of the taps, by about the partitions' own insertion.
set sram_taps [drive_groups [group_pins $sram_pins $sram_limit $sram_span] $tap_master clock_sram_tap $port_net]
puts "clock: [llength $taps] taps, [llength $sram_taps] SRAM taps, [llength $regions] regions"

lassign [pins_centre $regions] centre_x centre_y
set centre [input_pin [add_clock_cell $region_master clock_centre $centre_x $centre_y [concat $regions $early_taps] $port_net]]

# ============================================================================
# Trunk
# ============================================================================

# The root stands at the port and the trunk runs to the centre of the
# regions, with a repeater every trunk_reach um.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x   [expr {[ord::dbu_to_microns [$port_box xMin]] - 4.0}]
set root_y   [ord::dbu_to_microns [$port_box yMin]]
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

foreach sram_tap $sram_taps {
    $sram_tap disconnect
    $sram_tap connect [$centre getNet]
}
set block_drivers [drive_groups [group_pins $block_pins 2 60.0] $tap_master clock_partition \
                       [$block findNet clock_centre_net]]

# Each load of the centre further than branch_reach um from it gets a
# repeater half way, since the far end of a single wire of that length is
# both slow and the least well estimated place of the tree.
set centre_net [$block findNet clock_centre_net]
lassign [pin_location [output_pin [$block findInst clock_centre]]] centre_x centre_y
set index 0
foreach load [lmap iterm [$centre_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] {
    lassign [pin_location $load] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $branch_reach} continue
    add_clock_cell $region_master clock_branch_$index [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}] \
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
add_clock_cell $tap_master clock_mgmt_root [expr {[ord::dbu_to_microns [$port_box xMin]] - 4.0}] \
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

# The arrival that each driver of a kind is to reach, less the arrival that
# it gives now: a tap's registers reach the target, an early tap's the
# target less port_lead, a partition driver's pins the target less the
# partitions' insertion, and an SRAM tap's pin the arrival of its launching
# flops less the offset.
proc shortfalls {kinds} {
    global block block_insertion sram_offset port_lead target
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^clock_(tap|early_tap|sram_tap|partition)_[0-9]+$} $name -> kind] || $kind ni $kinds} continue
        set pins    [sinks_below $inst]
        set arrival [mean [lmap pin $pins { pin_arrival $pin }]]
        switch $kind {
            tap       { set aim $target }
            early_tap { set aim [expr {$target - $port_lead}] }
            partition { set aim [expr {$target - $block_insertion}] }
            sram_tap  { set aim [expr {[launch_arrival $pins] - $sram_offset}] }
        }
        lappend found [list $name [expr {$aim - $arrival}]]
    }
    return $found
}

# Delay buffers ahead of each driver that falls short by more than the
# tolerance, in rounds with the parasitics that the estimate names
proc balance {kinds estimate rounds} {
    global block delay_master delay_step tolerance target
    for {set round 0} {$round < $rounds} {incr round} {
        set added 0
        foreach entry [shortfalls $kinds] {
            lassign $entry name short
            if {$short < $tolerance} continue
            set count [expr {max(1, int($short / $delay_step + 0.5))}]
            delay_pin [input_pin [$block findInst $name]] $delay_master $count clock_delay_${name}_$round
            incr added $count
        }
        puts [format "clock: %s, round %d, target %.1f ps, %d delay buffers" [join $kinds ,] $round $target $added]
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
# pins are aimed last, on the placement estimate that the clock report
# judges them by.
set port_lead    30.0
set sram_offset  50.0
set tolerance    6.0
estimate_clock_wires routes
set target 0.0
set reached [lsort -real [lmap entry [shortfalls tap] { expr {-[lindex $entry 1]} }]]
set target [lindex $reached [expr {int(0.9 * [llength $reached])}]]
balance {tap early_tap partition} routes 3
estimate_clock_wires placement
balance {sram_tap} placement 2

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
