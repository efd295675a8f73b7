# ============================================================================
# floorplan.tcl  Compact top: outline, macros, keep-out, pins and grid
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

# 2:1 and at most 80% of the base's area: 4,320 sites by 432 rows
set core_width       233.28
set core_height      116.64
if {[info exists ::env(COMPACT_OUTLINE)]} {
    lassign $::env(COMPACT_OUTLINE) core_width core_height
}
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

# Two blocks stand on each side of the monitor's gap above the 16.2 um south
# strip: lanes 0 and 1 west of it, the position multiplier and lane 2 east
# of it. The row then leaves 60 um at the west end for the map SRAMs' column
# and 14 um at the east end for the management logic. The position
# multiplier is mirrored north to south, so that the product h and the power
# P_j enter from the combiner and the key-power SRAM to its north, and W
# leaves south.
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
set west_row [lrange $lanes 0 1]
set east_row [concat [list $posmul] [lrange $lanes 2 end]]

set x [snap [expr {[lindex $keep_out 0] - $block_width}] $track]
foreach unit [lreverse $west_row] {
    place_macro -macro_name $unit -location [list $x $block_y] -orientation R0 -exact
    set x [snap [expr {$x - $block_channel - $block_width}] $track]
}
set x [expr {[snap [lindex $keep_out 2] $track] + $track}]
foreach unit $east_row {
    set orient [expr {$unit eq $posmul ? "MX" : "R0"}]
    place_macro -macro_name $unit -location [list $x $block_y] -orientation $orient -exact
    set x [expr {[snap [expr {$x + $block_width + $block_channel}] $track] + $track}]
}
set row_west [ord::dbu_to_microns [[[$block_db findInst [lindex $west_row 0]] getBBox] xMin]]
set row_east [ord::dbu_to_microns [[[$block_db findInst [lindex $east_row end]] getBBox] xMax]]

# A band of 1.08 um takes no cells along the pin edges of each block, so
# that the tracks to its 199 pins stay free.
set pin_band         1.08
foreach unit [concat $west_row $east_row] {
    set box [[$block_db findInst $unit] getBBox]
    set west  [ord::dbu_to_microns [$box xMin]]
    set east  [ord::dbu_to_microns [$box xMax]]
    set south [ord::dbu_to_microns [$box yMin]]
    set north [ord::dbu_to_microns [$box yMax]]
    set row_north $north
    create_blockage -region [list $west [expr {$south - $pin_band}] $east $south]
    create_blockage -region [list $west $north $east [expr {$north + $pin_band}]]
}

# ============================================================================
# SRAMs
# ============================================================================

# The 42 um SRAMs (map and tag) are taller than the 44 um left above the
# row, so none of them stands over a block's pins: the four map SRAMs and
# the write tag stand in a column west of the row, the read tag east of it.
# The register files (33.6 um) and the key-power SRAM (21.6 um) stand over
# the row and leave a band of 9.6 um or more above the blocks' pin bands.
# Pairs stand MY then R0, so that the left-edge M4 pins of both face the
# channel between them; a tag faces a channel of its own.
set sram_top         [expr {$core_height - 2.16}]
set back_gap         1.0
set tag_channel      6.0
set power_channel    6.0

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

set srams {}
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
    dict set srams $direction $role $half $name
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Places a pair of one role with its west macro at x and its top at top;
# returns the east edge of the pair.
proc place_pair {role first second x top} {
    global pair_channel track
    lassign [macro_size $first] width height
    set y      [snap [expr {$top - $height}] 0.048]
    set west_x [snap $x $track]
    set east_x [snap [expr {$west_x + $width + [dict get $pair_channel $role]}] $track]
    # The register files' pins sit 24 nm from their supply stripes, and the
    # router reaches them clean only with an M5 track 8 nm inside the pin's
    # outer edge (mirrored) or its inner edge (unmirrored), which these
    # origins give.
    if {$role ne "map"} {
        set west_x [snap $west_x 0.048]
        set east_x [expr {[snap $east_x 0.048] + 0.032}]
    }
    place_macro -macro_name $first  -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name $second -location [list $east_x $y] -orientation R0 -exact
    expr {$east_x + $width}
}

# Map column: the write direction's pair at the top, the read direction's
# below it, each half 0 then half 1 from the west, beside the south strip's
# stream addresses that read them at edge 1.
set column_west      2.16
set column_gap       8.64
set x [place_pair map [dict get $srams 0 map 0] [dict get $srams 0 map 1] $column_west $sram_top]
set lower_top [expr {$sram_top - 42.0 - $column_gap}]
place_pair map [dict get $srams 1 map 0] [dict get $srams 1 map 1] $column_west $lower_top

# Write tag at the east side of the column's top row, facing east across
# its channel to the write register files, so that the write context logic
# stands between the pin channels of all five of its SRAMs.
set tag [dict get $srams 0 tag 0]
lassign [macro_size $tag] width height
set x [snap [expr {$x + $back_gap}] $track]
place_macro -macro_name $tag -location [list $x [snap [expr {$sram_top - $height}] 0.048]] -orientation MY -exact
set x [expr {$x + $width + $tag_channel}]

# Write register files east of it, over lane 0
set x [place_pair acc [dict get $srams 0 acc 0] [dict get $srams 0 acc 1] $x $sram_top]
set x [place_pair bitmap [dict get $srams 0 bitmap 0] [dict get $srams 0 bitmap 1] [expr {$x + $back_gap}] $sram_top]
set write_east $x

# Read tag at the east end, beyond lane 2, facing west; the read register
# files west of its channel, over lane 2 and the position multiplier's east
# half.
set read_tag_channel 5.0
set tag [dict get $srams 1 tag 0]
lassign [macro_size $tag] width height
set tag_x [snap [expr {$core_width - 2.16 - $width}] $track]
place_macro -macro_name $tag -location [list $tag_x [snap [expr {$sram_top - $height}] 0.048]] -orientation R0 -exact
lassign [macro_size [dict get $srams 1 acc 0]] regfile_width
set pair_width [expr {2 * $regfile_width + [dict get $pair_channel acc]}]
set x [expr {$tag_x - $read_tag_channel - $pair_width}]
place_pair acc [dict get $srams 1 acc 1] [dict get $srams 1 acc 0] $x $sram_top
set x [expr {$x - $back_gap - $pair_width}]
place_pair bitmap [dict get $srams 1 bitmap 1] [dict get $srams 1 bitmap 0] $x $sram_top
set read_west [ord::dbu_to_microns [[[$block_db findInst [dict get $srams 1 bitmap 1]] getBBox] xMin]]

# The key-power SRAM stands over the position multiplier's west half, back
# to back with the read cluster, with its pins facing west over the
# monitor's gap. Its 21.6 um height leaves a band of 21 um above the
# multiplier's input pins for h and P_j.
lassign [macro_size $power_sram] width height
set power_x [snap [expr {$read_west - $back_gap - $width}] $track]
set power_y [snap [expr {$sram_top - $height}] 0.048]
place_macro -macro_name $power_sram -location [list $power_x $power_y] -orientation R0 -exact
puts [format "floorplan: write cluster to %.2f um, key powers at %.2f um, read cluster from %.2f um" \
          $write_east $power_x $read_west]

# ============================================================================
# Pins
# ============================================================================

# South: stream controls and addresses at the west end, under the map
# column; the data words under the multiplier row, word by word, each
# word's bits of both streams interleaved.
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

# core_clk enters at the middle of the channel between lanes 0 and 1, from
# which its trunk runs north to the centre of the clock structure and its
# early root feeds the early taps of the south strip. The data pins leave
# 2 um free around it.
set gap_west     [ord::dbu_to_microns [[[$block_db findInst [lindex $west_row 0]] getBBox] xMax]]
set gap_east     [ord::dbu_to_microns [[[$block_db findInst [lindex $west_row 1]] getBBox] xMin]]
set clock_x      [expr {($gap_west + $gap_east) / 2}]
place_edge_pins south [list core_clk] [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]

# Spreads ports over from..to on the south edge, leaving out the stretch
# around core_clk, with the same step on both sides of it
proc place_south_pins {ports from to} {
    global clock_x
    set gap_from [expr {max($from, $clock_x - 1.0)}]
    set gap_to   [expr {min($to, $clock_x + 1.0)}]
    if {$gap_from >= $gap_to} {
        place_edge_pins south $ports $from $to
        return
    }
    set length [expr {($to - $from) - ($gap_to - $gap_from)}]
    set split  [expr {int(round([llength $ports] * ($gap_from - $from) / $length))}]
    if {$split > 0} {
        place_edge_pins south [lrange $ports 0 [expr {$split - 1}]] $from $gap_from
    }
    if {$split < [llength $ports]} {
        place_edge_pins south [lrange $ports $split end] $gap_to $to
    }
}

set write_data   [bus_bits wrd_data]
set read_data    [bus_bits rdd_data]
set word_span    [expr {($row_east - $row_west) / 4.0}]
for {set word 0} {$word < 4} {incr word} {
    set bits [interleave [lrange $write_data [expr {64 * $word}] [expr {64 * $word + 63}]] \
                         [lrange $read_data  [expr {64 * $word}] [expr {64 * $word + 63}]]]
    set from [expr {$row_west + $word * $word_span}]
    place_south_pins $bits $from [expr {$from + $word_span}]
}

# West: pads, low, below the map column
set pads [concat pad_valid [bus_bits pad_ready] pad_dir [bus_bits pad_addr] [bus_bits pad_data]]
place_edge_pins west $pads 1.0 [expr {$lower_top - 42.0 - 1.0}]

# North: write results, verify results and expected MACs, over the middle
set results {}
foreach group {mac vfy exp} {
    foreach port [lsort -dictionary [lmap port [get_ports ${group}_*] { get_full_name $port }]] {
        lappend results $port
    }
}
set middle       [expr {$core_width / 2}]
place_edge_pins north $results [expr {$middle - 50.0}] [expr {$middle + 50.0}]

# East: scan, test, clocks, resets and APB3, below the read tag
set scan [interleave [bus_bits scan_in] [bus_bits scan_out]]
set east [concat $scan scan_en test_mode core_rst_n mgmt_clk mgmt_rst_n]
foreach port [lsort -dictionary [lmap port [get_ports apb_*] { get_full_name $port }]] {
    lappend east $port
}
place_edge_pins east $east 2.0 [expr {$row_north - 1.0}]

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

# SRAM supply pins are M4 stripes: each macro gets its own M5, M6 and M7
# straps, on both nets, from which every crossing with the M8 mesh takes
# current up. The halo keeps the core's M5 straps and their stacks 1 um off
# the macros, where their V7 cuts would overlap those of the macros' M7
# straps.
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
