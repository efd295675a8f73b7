# ============================================================================
# spares.tcl  Spare-cell clusters over the top's standard-cell area
# ============================================================================

source flow/mie/setup.tcl
source flow/common/report.tcl

read_db $build/global.odb
source flow/common/cells.tcl
source flow/common/wires.tcl
read_sdc $sdc

set block        [ord::get_db_block]
set db           [ord::get_db]

# One cluster's spares, as the specification derives them: the metal
# revision's change took 6 NAND2, 5 NOR2, 4 inverters and 4 AOI and OAI
# cells, so those kinds come four or two to a cluster. The kit has no 2:1
# multiplexer, so AO22 with a spare inverter takes its place.
set spare_mix {
    inv    INVx1_ASAP7_75t_L    4
    nand2  NAND2x1_ASAP7_75t_L  4
    nor2   NOR2x1_ASAP7_75t_L   4
    aoi21  AOI21x1_ASAP7_75t_L  2
    oai21  OAI21x1_ASAP7_75t_L  2
    aoi22  AOI22x1_ASAP7_75t_L  1
    oai22  OAI22x1_ASAP7_75t_L  1
    xor2   XOR2x1_ASAP7_75t_L   1
    xnor2  XNOR2x1_ASAP7_75t_L  1
    mux2   AO22x1_ASAP7_75t_L   1
    buf    BUFx2_ASAP7_75t_L    1
    bufx4  BUFx4_ASAP7_75t_L    1
    flop   SDFHx1_ASAP7_75t_L   1
    tiehi  TIEHIx1_ASAP7_75t_L  1
    tielo  TIELOx1_ASAP7_75t_L  1
}
set hold_master  TIELOx1_ASAP7_75t_L

# Reach from a register to its cluster, and the pool's share of the top's
# routed cells. The routed top holds 1.3 times the cells of its global
# placement (release 1.1), so the share is taken of that.
set reach        30.0
set cover_reach  26.0
set pool_share   0.015
set growth       1.3
set grid         2.16

set spares_per_cluster 0
foreach {kind master count} $spare_mix {
    incr spares_per_cluster $count
}

# ============================================================================
# Registers and free area
# ============================================================================

set registers    {}
set top_cells    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match TAPCELL* $name]} continue
    incr top_cells
    if {[regexp {^(SDF|DFF)} $name]} {
        lassign [$inst getLocation] x y
        lappend registers [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

# With SPARE_PORT_COVER set, the clusters also reach the buffers that the
# placement stage puts at the input ports, which stand at their pins.
set port_points  {}
if {[info exists ::env(SPARE_PORT_COVER)] && $::env(SPARE_PORT_COVER)} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk mgmt_clk}} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend port_points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                  [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}

# Areas where no cluster may stand: macros with a margin, placement
# blockages, and the channel in front of each SRAM's pin edge out to the
# next macro.
set keep_clear {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west  [ord::dbu_to_microns [$box xMin]]
    set south [ord::dbu_to_microns [$box yMin]]
    set east  [ord::dbu_to_microns [$box xMax]]
    set north [ord::dbu_to_microns [$box yMax]]
    lappend macros [list $inst $west $south $east $north]
    lappend keep_clear [list [expr {$west - 1.0}] [expr {$south - 1.0}] [expr {$east + 1.0}] [expr {$north + 1.0}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_clear [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
set channels {}
set channel_pins [dict create]
foreach entry $macros {
    lassign $entry inst west south east north
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set signal_pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    # The kit's SRAMs bring their signal pins on the left edge, which
    # faces west unmirrored and east when mirrored.
    set facing_west [expr {[$inst getOrient] in {R0 MX}}]
    set reach_x 12.0
    foreach other $macros {
        lassign $other other_inst other_west other_south other_east other_north
        if {$other_inst eq $inst || $other_north <= $south || $other_south >= $north} continue
        if {$facing_west && $other_east <= $west} {
            set reach_x [expr {min($reach_x, $west - $other_east)}]
        } elseif {!$facing_west && $other_west >= $east} {
            set reach_x [expr {min($reach_x, $other_west - $east)}]
        }
    }
    if {$facing_west} {
        set channel [list [expr {$west - $reach_x}] [expr {$south - 1.0}] $west [expr {$north + 1.0}]]
    } else {
        set channel [list $east [expr {$south - 1.0}] [expr {$east + $reach_x}] [expr {$north + 1.0}]]
    }
    lappend channels $channel
    dict incr channel_pins $channel $signal_pins
}

# With SPARE_CHANNEL_PINS set, the registers inside the channels are covered
# like the others, and a cluster may stand inside a channel whose SRAMs
# bring at most that many signal pins per um of its length.
set channel_cover [info exists ::env(SPARE_CHANNEL_PINS)]
set open_channels {}
if {$channel_cover} {
    dict for {channel pins} $channel_pins {
        lassign $channel west south east north
        if {$pins <= $::env(SPARE_CHANNEL_PINS) * ($north - $south)} {
            lappend open_channels $channel
            puts [format "spares: clusters may stand in the channel %.1f %.1f %.1f %.1f, %d pins" {*}$channel $pins]
        }
    }
}
foreach channel $channels {
    if {$channel ni $open_channels} {
        lappend keep_clear $channel
    }
}

# Row boxes, since a cluster needs rows under it
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

proc overlaps {box others} {
    lassign $box west south east north
    foreach other $others {
        lassign $other other_west other_south other_east other_north
        if {$west < $other_east && $east > $other_west && $south < $other_north && $north > $other_south} {
            return 1
        }
    }
    return 0
}

proc inside_rows {box rows} {
    lassign $box west south east north
    set covered 0.0
    foreach row $rows {
        lassign $row row_west row_south row_east row_north
        if {$row_west > $west || $row_east < $east} continue
        set covered [expr {$covered + max(0.0, min($north, $row_north) - max($south, $row_south))}]
    }
    expr {$covered >= ($north - $south) - 1e-6}
}

# Candidate cluster places, each with a 3 x 2.16 um footprint. Across the
# rows they step by a quarter of the grid, since the 5.6 um channels between
# the partitions take a footprint only at a few places, and the placer puts
# registers deep inside them.
set die          [$block getDieArea]
set die_east     [ord::dbu_to_microns [$die xMax]]
set die_north    [ord::dbu_to_microns [$die yMax]]
set candidates   {}
for {set x [expr {$grid / 2}]} {$x < $die_east} {set x [expr {$x + $grid / 4}]} {
    for {set y [expr {$grid / 2}]} {$y < $die_north} {set y [expr {$y + $grid}]} {
        set box [list [expr {$x - 1.5}] [expr {$y - 1.08}] [expr {$x + 1.5}] [expr {$y + 1.08}]]
        if {[overlaps $box $keep_clear] || ![inside_rows $box $row_boxes]} continue
        lappend candidates [list $x $y]
    }
}
puts "spares: [llength $registers] top registers, [llength $candidates] candidate places"

# ============================================================================
# Cluster places
# ============================================================================

# Registers are counted in bins of the grid, and each candidate lists the
# bins within cover_reach of it.
# Registers inside a pin channel are otherwise reached from the channel's
# mouth, and the record gives their distance.
set bins [dict create]
set channel_registers 0
foreach register $registers {
    lassign $register x y
    if {[overlaps [list $x $y $x $y] $channels]} {
        incr channel_registers
        if {!$channel_cover} continue
    }
    set key [list [expr {int($x / $grid)}] [expr {int($y / $grid)}]]
    dict incr bins $key
}
foreach point $port_points {
    lassign $point x y
    dict incr bins [list [expr {int($x / $grid)}] [expr {int($y / $grid)}]]
}
set bin_keys [dict keys $bins]
set reached {}
set reachable [dict create]
foreach candidate $candidates {
    lassign $candidate x y
    set list {}
    foreach key $bin_keys {
        lassign $key bin_x bin_y
        set distance [expr {abs(($bin_x + 0.5) * $grid - $x) + abs(($bin_y + 0.5) * $grid - $y)}]
        if {$distance <= $cover_reach} {
            lappend list $key
            dict set reachable $key 1
        }
    }
    lappend reached $list
}

# A port's bin that no place reaches is left to the nearest cluster, and the
# record gives its distance; a register's stops the stage below.
set far_ports 0
foreach point $port_points {
    lassign $point x y
    set key [list [expr {int($x / $grid)}] [expr {int($y / $grid)}]]
    if {[dict exists $reachable $key] || ![dict exists $bins $key]} continue
    set register_bin 0
    foreach register $registers {
        lassign $register register_x register_y
        if {[list [expr {int($register_x / $grid)}] [expr {int($register_y / $grid)}]] eq $key} {
            set register_bin 1
            break
        }
    }
    if {!$register_bin} {
        dict unset bins $key
        incr far_ports
    }
}
if {[llength $port_points]} {
    puts "spares: [llength $port_points] input ports, $far_ports of their bins beyond $cover_reach um of every place"
}

# Greedy cover: the candidate that reaches the most registers not yet
# reached, until every register is reached
set uncovered $bins
set places {}
while {[dict size $uncovered] > 0} {
    set best -1
    set best_count 0
    set index 0
    foreach list $reached {
        set count 0
        foreach key $list {
            if {[dict exists $uncovered $key]} { incr count [dict get $uncovered $key] }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
        incr index
    }
    if {$best < 0} {
        break
    }
    lappend places [lindex $candidates $best]
    foreach key [lindex $reached $best] { dict unset uncovered $key }
}

# A register bin that no place reaches within cover_reach, deep in a pin
# channel that takes no cluster, gets the nearest place. The reach as
# placed below still stops the stage beyond the full reach.
dict for {key count} $uncovered {
    lassign $key bin_x bin_y
    set bin_centre [list [expr {($bin_x + 0.5) * $grid}] [expr {($bin_y + 0.5) * $grid}]]
    set nearest 1e9
    foreach candidate $candidates {
        lassign $candidate x y
        set distance [expr {abs([lindex $bin_centre 0] - $x) + abs([lindex $bin_centre 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_place $candidate
        }
    }
    if {$nearest_place ni $places} {
        lappend places $nearest_place
    }
    puts [format "spares: register bin at %.2f %.2f lies beyond %.1f um of every place, nearest place %.1f um" \
              {*}$bin_centre $cover_reach $nearest]
}
set cover_clusters [llength $places]
puts "spares: $channel_registers registers inside SRAM pin channels"

# Further clusters for the pool's size, each at the candidate farthest from
# the clusters placed so far
set pool_spares [expr {int(ceil($pool_share * $growth * $top_cells))}]
set size_clusters [expr {int(ceil(double($pool_spares) / $spares_per_cluster))}]
while {[llength $places] < $size_clusters} {
    set best ""
    set best_distance -1
    foreach candidate $candidates {
        lassign $candidate x y
        set nearest 1e9
        foreach place $places {
            lassign $place place_x place_y
            set nearest [expr {min($nearest, abs($place_x - $x) + abs($place_y - $y))}]
        }
        if {$nearest > $best_distance} {
            set best $candidate
            set best_distance $nearest
        }
    }
    lappend places $best
}
puts "spares: $cover_clusters clusters cover every register bin,\
      [llength $places] give the pool of at least $pool_spares spares ($top_cells top cells at global placement)"

# ============================================================================
# Spare cells
# ============================================================================

# Each cluster's cells are set out in two rows around its place and then
# legalized with the rest. Every input holds the cluster's tie-low cell, and
# no output is connected.
set core_clk     [$block findNet core_clk]
set cluster      0
foreach place [lsort -real -index 0 [lsort -real -index 1 $places]] {
    lassign $place place_x place_y
    set prefix [format spare_%02d $cluster]

    set hold [odb::dbInst_create $block [$db findMaster $hold_master] ${prefix}_hold]
    set hold_net [odb::dbNet_create $block ${prefix}_tie]
    [$hold findITerm L] connect $hold_net

    set cells [list $hold]
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$index]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ne "CLK"} {
                    $iterm connect $hold_net
                }
            }
            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect $core_clk
            }
            lappend cells $inst
        }
    }

    set x [expr {$place_x - 1.5}]
    set y [expr {$place_y - 0.54}]
    set row_width 0.0
    foreach inst $cells {
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        if {$row_width + $width > 3.0} {
            set x [expr {$place_x - 1.5}]
            set y [expr {$y + 0.27}]
            set row_width 0.0
        }
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        set row_width [expr {$row_width + $width}]
    }
    incr cluster
}
global_connect

detailed_placement
check_placement -verbose

# Repair, resizing and later legalization leave the spares where they are.
# The flops stay free of dont_touch until the clock structure has reached
# them, because the tree builder refuses to connect a dont_touch cell.
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
    if {![string match *_hold [$inst getName]]} { incr spare_count }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spares: $spare_count spares in $cluster clusters of $spares_per_cluster, each with its holding tie"

# Reach as placed: from each register to the nearest legalized spare
set spare_places {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_hold [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend spare_places [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set farthest     0.0
set farthest_in  0.0
foreach register $registers {
    lassign $register x y
    set nearest 1e9
    foreach place $spare_places {
        lassign $place place_x place_y
        set nearest [expr {min($nearest, abs($place_x - $x) + abs($place_y - $y))}]
    }
    if {[overlaps [list $x $y $x $y] $channels]} {
        set farthest_in [expr {max($farthest_in, $nearest)}]
    } else {
        set farthest [expr {max($farthest, $nearest)}]
    }
}
puts [format "spares: farthest register %.1f um from a spare, %.1f um inside the SRAM pin channels" $farthest $farthest_in]
if {[llength $port_points]} {
    set farthest_port 0.0
    foreach point $port_points {
        lassign $point x y
        set nearest 1e9
        foreach place $spare_places {
            lassign $place place_x place_y
            set nearest [expr {min($nearest, abs($place_x - $x) + abs($place_y - $y))}]
        }
        set farthest_port [expr {max($farthest_port, $nearest)}]
    }
    puts [format "spares: farthest input port %.1f um from a spare" $farthest_port]
}
if {$farthest > $reach} {
    error "spares: a register lies [format %.1f $farthest] um from the nearest spare, beyond $reach um"
}
if {$channel_cover && $farthest_in > $reach} {
    error "spares: a register in a pin channel lies [format %.1f $farthest_in] um from the nearest spare, beyond $reach um"
}

estimate_parasitics -placement
report_stage spares

write_db $build/spares.odb
write_def $build/spares.def
