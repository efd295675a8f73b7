# ============================================================================
# floorplan.tcl  Four-lane top: outline, macros, keep-out, pins and grid
# ============================================================================

source flow/mie/setup.tcl
source flow/common/lefs.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

read_verilog $build/synth/mie.v
link_design $top
source flow/common/cells.tcl
read_sdc $sdc

# Lower multiple of a pitch, for macro origins on the routing tracks
proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

# ============================================================================
# Outline
# ============================================================================

# The derivative's own outline: 2:1 at 44% of its area over all levels with
# the SRAMs, from its first full placement, 5,080 sites by 508 rows.
set core_width       274.32
set core_height      137.16
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
source flow/common/wires.tcl

set block_db     [ord::get_db_block]

# Macro origins lie on 0.432 um, a multiple of both the site width and the
# M5 pitch, so that the partitions' M5 pins meet the top's M5 tracks.
set track        0.432

# ============================================================================
# Monitor keep-out
# ============================================================================

# The process and voltage monitor: 14 um square with a 2 um halo, centred at
# 60% of the width and 25% of the height. No cells, and no M1-M3 wires.
set monitor_x        [expr {0.60 * $core_width}]
set monitor_y        [expr {0.25 * $core_height}]
set monitor_reach    [expr {14.0 / 2 + 2.0}]
set keep_out [list [expr {$monitor_x - $monitor_reach}] [expr {$monitor_y - $monitor_reach}] \
                   [expr {$monitor_x + $monitor_reach}] [expr {$monitor_y + $monitor_reach}]]
create_blockage -region $keep_out

# Rows stop at the keep-out, so that no tap or end cap lands inside it.
set keep_out_dbu [lmap value $keep_out { ord::microns_to_dbu $value }]
foreach row [$block_db getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keep_out_dbu 1] || [$box yMin] >= [lindex $keep_out_dbu 3]} continue
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set name    [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient  [$row getOrient]
    set west_sites [expr {([lindex $keep_out_dbu 0] - $origin_x) / $spacing}]
    set east_start [expr {$origin_x + (([lindex $keep_out_dbu 2] - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {([$box xMax] - $east_start) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block_db ${name}_west $site $origin_x  $origin_y $orient HORIZONTAL $west_sites $spacing
    odb::dbRow_create $block_db ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $spacing
}
foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block_db [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keep_out { ord::microns_to_dbu $value }]
}

# ============================================================================
# Multiplier row
# ============================================================================

# The five blocks stand in word order above the 16.2 um south strip: lanes
# 0 and 1 and the position multiplier west of the monitor's 18 um gap, lanes
# 2 and 3 east of it. The position multiplier is mirrored north to south, so that
# the product h and the power P_j enter from the combiner and the key-power
# SRAM to its north, and W leaves south.
set block_y          16.2
set block_width      32.4
set block_channel    5.4
set lanes            {}
set posmul           ""
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne "mie_gfmul"} continue
    if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        lappend lanes [list $index [$inst getName]]
    } else {
        set posmul [$inst getName]
    }
}
set lanes [lmap pair [lsort -integer -index 0 $lanes] { lindex $pair 1 }]
set west_row [concat [lrange $lanes 0 1] [list $posmul]]
set east_row [lrange $lanes 2 end]

set x [snap [expr {[lindex $keep_out 0] - $block_width}] $track]
foreach unit [lreverse $west_row] {
    set orient [expr {$unit eq $posmul ? "MX" : "R0"}]
    place_macro -macro_name $unit -location [list $x $block_y] -orientation $orient -exact
    set x [snap [expr {$x - $block_channel - $block_width}] $track]
}
set x [expr {[snap [lindex $keep_out 2] $track] + $track}]
foreach unit $east_row {
    place_macro -macro_name $unit -location [list $x $block_y] -orientation R0 -exact
    set x [expr {[snap [expr {$x + $block_width + $block_channel}] $track] + $track}]
}
set row_west [ord::dbu_to_microns [[[$block_db findInst [lindex $west_row 0]] getBBox] xMin]]

# A band of 1.08 um takes no cells along the pin edges of each block, so
# that the tracks to its 260 pins stay free; without it the global routes
# overflowed at the corners of the position multiplier.
set pin_band         1.08
foreach unit [concat $west_row $east_row] {
    set box [[$block_db findInst $unit] getBBox]
    set west  [ord::dbu_to_microns [$box xMin]]
    set east  [ord::dbu_to_microns [$box xMax]]
    set south [ord::dbu_to_microns [$box yMin]]
    set north [ord::dbu_to_microns [$box yMax]]
    create_blockage -region [list $west [expr {$south - $pin_band}] $east $south]
    create_blockage -region [list $west $north $east [expr {$north + $pin_band}]]
}

# ============================================================================
# SRAM clusters
# ============================================================================

# Write-direction SRAMs at the north-west, read-direction at the north-east
# as its mirror image. Each pair stands MY then R0, so that the left-edge M4
# pins of both face the channel between them; the tag faces its own channel.
set sram_top         [expr {$core_height - 2.16}]
set back_gap         1.0
set tag_channel      6.0

# Channel between the two SRAMs of a pair, for the pins of both: the
# register files bring 210 signal pins each, the map SRAMs 139.
set pair_channel     [dict create map 7.0 acc 8.0 bitmap 8.0]

# Role of an SRAM from its place in the hierarchy
proc sram_role {name} {
    foreach role {map acc bitmap tag pow} {
        if {[string match "*u_$role.u_macro" $name]} {
            return $role
        }
    }
    error "no role for SRAM $name"
}

set clusters {}
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} continue
    set name [$inst getName]
    set role [sram_role $name]
    if {$role eq "pow"} {
        set power_sram $name
        continue
    }
    regexp {g_dir(?:ection)?\\?\[([01])\\?\]} $name -> direction
    set half 0
    regexp {g_half\\?\[([01])\\?\]} $name -> half
    dict set clusters $direction $role $half $name
}

# Places one cluster's macros outwards from the edge at x = start. Along the
# row a pair is half 0 then half 1 (write) or half 1 then half 0 (read), so
# the read cluster is the write cluster's mirror.
proc place_cluster {cluster start step} {
    global sram_top pair_channel back_gap tag_channel track
    set x $start
    foreach role {map acc bitmap} {
        set first  [dict get $cluster $role [expr {$step > 0 ? 0 : 1}]]
        set second [dict get $cluster $role [expr {$step > 0 ? 1 : 0}]]
        set master [[[ord::get_db_block] findInst $first] getMaster]
        set width  [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set y      [snap [expr {$sram_top - $height}] 0.048]
        if {$step > 0} {
            set west_x $x
            set east_x [snap [expr {$x + $width + [dict get $pair_channel $role]}] $track]
            set x      [expr {$east_x + $width + $back_gap}]
        } else {
            set east_x [snap [expr {$x - $width}] $track]
            set west_x [snap [expr {$east_x - [dict get $pair_channel $role] - $width}] $track]
            set x      [expr {$west_x - $back_gap}]
        }
        # The register files' pins sit 24 nm from their supply stripes, and
        # the router reaches them clean only with an M5 track 8 nm inside the
        # pin's outer edge (mirrored) or its inner edge (unmirrored), which
        # these origins give; elsewhere it left 300 markers on each.
        if {$role ne "map"} {
            set west_x [snap $west_x 0.048]
            set east_x [expr {[snap $east_x 0.048] + 0.032}]
        }
        place_macro -macro_name $first  -location [list $west_x $y] -orientation MY -exact
        place_macro -macro_name $second -location [list $east_x $y] -orientation R0 -exact
    }
    set tag    [dict get $cluster tag 0]
    set master [[[ord::get_db_block] findInst $tag] getMaster]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set y      [snap [expr {$sram_top - [ord::dbu_to_microns [$master getHeight]]}] 0.048]
    if {$step > 0} {
        place_macro -macro_name $tag -location [list [snap [expr {$x + $tag_channel - $back_gap}] $track] $y] -orientation R0 -exact
    } else {
        place_macro -macro_name $tag -location [list [snap [expr {$x - $tag_channel + $back_gap - $width}] $track] $y] -orientation MY -exact
    }
}

place_cluster [dict get $clusters 0] 2.16 1
place_cluster [dict get $clusters 1] [expr {$core_width - 2.16}] -1

# The key-power SRAM stands just west of the middle of the north band, over
# the position multiplier, with its pins facing west. The middle itself is
# kept for core_clk's root.
set clock_gap        4.32
set master [[$block_db findInst $power_sram] getMaster]
set power_x [snap [expr {$core_width / 2 - $clock_gap - [ord::dbu_to_microns [$master getWidth]]}] $track]
set power_y [snap [expr {$sram_top - [ord::dbu_to_microns [$master getHeight]]}] 0.048]
place_macro -macro_name $power_sram -location [list $power_x $power_y] -orientation R0 -exact

# ============================================================================
# Pins
# ============================================================================

# South: stream controls and addresses at the west end; the data words
# under the lanes that take them, word k under lane k and 2 um beyond its
# edges, each word's bits of both streams interleaved. The position
# multiplier and the monitor gap take no data pins.
set stream_controls {}
foreach stream {wrd rdd} {
    foreach signal {valid ready last key_id partial} {
        if {[llength [get_ports -quiet ${stream}_$signal]]} {
            lappend stream_controls ${stream}_$signal
        }
    }
    set stream_controls [concat $stream_controls [bus_bits ${stream}_addr]]
}
place_edge_pins south $stream_controls 2.0 [expr {$row_west - 2.0}]

set write_data   [bus_bits wrd_data]
set read_data    [bus_bits rdd_data]
set word_reach   2.0
for {set word 0} {$word < 4} {incr word} {
    set bits [interleave [lrange $write_data [expr {64 * $word}] [expr {64 * $word + 63}]] \
                         [lrange $read_data  [expr {64 * $word}] [expr {64 * $word + 63}]]]
    set box  [[$block_db findInst [lindex $lanes $word]] getBBox]
    place_edge_pins south $bits [expr {[ord::dbu_to_microns [$box xMin]] - $word_reach}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $word_reach}]
}

# West: pads, low, beside the pad FIFOs at the west end of the south strip
set pads [concat pad_valid [bus_bits pad_ready] pad_dir [bus_bits pad_addr] [bus_bits pad_data]]
place_edge_pins west $pads 1.0 31.0

# North: write results, verify results and expected MACs, over the middle,
# with core_clk between their halves. The pin at the middle of the north
# edge lies about half the height from the centre of the logic, where the
# base's pin at the south-east corner lay 170 um from it.
set results {}
foreach group {mac vfy exp} {
    foreach port [lsort -dictionary [lmap port [get_ports ${group}_*] { get_full_name $port }]] {
        lappend results $port
    }
}
set half         [expr {[llength $results] / 2}]
set middle       [expr {$core_width / 2}]
place_edge_pins north [lrange $results 0 [expr {$half - 1}]] [expr {$middle - 50.0}] [expr {$middle - 1.0}]
place_edge_pins north [list core_clk] [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_edge_pins north [lrange $results $half end] [expr {$middle + 1.0}] [expr {$middle + 50.0}]

# East: scan, test, clocks, resets and APB3
set scan [interleave [bus_bits scan_in] [bus_bits scan_out]]
set east [concat $scan scan_en test_mode core_rst_n mgmt_clk mgmt_rst_n]
foreach port [lsort -dictionary [lmap port [get_ports apb_*] { get_full_name $port }]] {
    lappend east $port
}
place_edge_pins east $east 2.0 86.0

# Rows clear of the pin edges
clear_edge_rows 1.08

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   1.0 \
    -halo_width_y   1.0

# ============================================================================
# Power grid
# ============================================================================

# M8 straps on 10.8 um, ground first at 10.8 um, which meets the ground
# straps of the partitions at 16.2 + 5.4 um; M9 straps across them are the
# top's supply pins, which the chip feeds along their length.
set grid         core
set grid_pins    M9
set strap_pitch      5.4
source flow/common/rails.tcl

set mesh_pitch       10.8
add_pdn_stripe  -grid $grid -layer M8 -width 1.6 -pitch $mesh_pitch -offset 10.8
add_pdn_stripe  -grid $grid -layer M9 -width 1.6 -pitch $mesh_pitch -offset 5.4
# pdngen would set the V6 cuts of the M5 to M8 stack and the V8 cuts closer
# than the kit allows, and the stack's M6 pads may be at most 0.64 um across
# that layer's direction.
add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 stripes. The 15 macros draw 35 mW in the north
# band, too much for the 0.12 um M5 straps and their single stacks to M8:
# each macro gets its own M5, M6 and M7 straps, on both nets, from which
# every crossing with the M8 mesh takes current up. The halo keeps the
# core's M5 straps and their stacks 1 um off the macros, where their V7 cuts
# would overlap those of the macros' M7 straps.
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -cells {fakeram.* fakeregfile.*} -halo 1.0
set sram_m5_width    0.216
set sram_m6_width    0.288
set sram_m7_width    0.544
add_pdn_stripe  -grid sram_grid -layer M5 -width $sram_m5_width -pitch 2.16 -offset 1.0
add_pdn_stripe  -grid sram_grid -layer M6 -width $sram_m6_width -pitch 2.16 -offset 1.0
add_pdn_stripe  -grid sram_grid -layer M7 -width $sram_m7_width -pitch 4.32 -offset 1.5
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_grid -layers {M7 M8} -cut_pitch 0.078

# Partition supply pins are M8 straps, crossed by the M9 straps.
define_pdn_grid -macro -name partition_grid -voltage_domains CORE -cells mie_gfmul
add_pdn_connect -grid partition_grid -layers {M8 M9} -cut_pitch 0.114
pdngen

# ============================================================================
# Scan flops
# ============================================================================

swap_scan_flops scan_en

write_db $build/floorplan.odb
write_def $build/floorplan.def
